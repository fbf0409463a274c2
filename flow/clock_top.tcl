# Fixed top of the core_clk and cfg_clk distribution
#
# The pin on the west edge drives a root buffer beside it and a trunk to the middle of the block, where a buffer
# (one for both bands, or one a band) drives a tree of computed positions along each long band (above and below
# the macro row) down to a row of taps; without a middle buffer the root drives the tree's first level itself.
# Each tap drives the leaves of its share of the band: clock gates, forwarded clock inverters, macro buffers and
# register groups of at most clock_leaf_size. Placement moves none of it, so the
# insertion does not follow the placement. cfg_clk gets a twin of every buffer on the way to its own
# registers, beside the core_clk one.

proc clock_um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc clock_place {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max([clock_um $x] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([clock_um $y] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  clock_place $inst $x $y
  return $inst
}

proc clock_output {inst} {
  [$inst findITerm Y] getNet
}

# groups of at most size pins, as columns and rows of equal count, so that each group stays compact
proc clock_groups {pins size} {
  set count [llength $pins]
  if {!$count} {
    return {}
  }
  set groups [expr {int(ceil($count / double($size)))}]
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1.0)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1.0)}]
  set columns [expr {max(1, min($groups, round(sqrt($groups * $width / $height))))}]
  set rows [expr {int(ceil($groups / double($columns)))}]
  set result {}
  set pins [lsort -real -index 0 $pins]
  set per_column [expr {int(ceil($count / double($columns)))}]
  for {set column 0} {$column < $columns} {incr column} {
    set members [lsort -real -index 1 [lrange $pins [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    if {![llength $members]} continue
    set row_count [expr {int(ceil([llength $members] / double($size)))}]
    set per_row [expr {int(ceil([llength $members] / double($row_count)))}]
    for {set row 0} {$row < $row_count} {incr row} {
      set group [lrange $members [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
      if {[llength $group]} {
        lappend result $group
      }
    }
  }
  return $result
}

# Builds the distribution of one clock from the net at its pin. Sinks are register clock pins, grouped under
# leaf buffers; leaf drivers (clock gates, forwarded clock inverters, macro buffers) hang on the tap as they
# are. Both come as {x y iterm}. A clock other than core_clk sits beside core_clk's buffers.
proc build_clock_top {name pin_net sinks leaf_drivers} {
  global clock_tree_split clock_leaf_size clock_bands clock_masters clock_tap_load clock_centre_per_band \
    clock_middle_buffer
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set x1 [expr {[$core xMax] / double($dbu)}]
  set width [expr {$x1 - $x0}]
  set tap_count 1
  foreach split $clock_tree_split {
    set tap_count [expr {$tap_count * $split}]
  }

  # sinks by tap: band by height, region by position along the length
  set by_tap {}
  foreach entry [concat [lmap sink $sinks {list sink {*}$sink}] [lmap driver $leaf_drivers {list driver {*}$driver}]] {
    lassign $entry kind x y iterm
    dict lappend by_tap [clock_tap_of $x $y] [list $kind $x $y $iterm]
  }
  # the fixed top: root at the pin, and at the end of its trunk in the middle a buffer for each band
  set twin [expr {$name ne "core_clk"}]
  set offset [expr {$twin ? [dict get $clock_bands twin_offset] : 0.0}]
  set middle_x [expr {$x0 + $width / 2}]
  set root [clock_buffer ${name}_top_root [dict get $clock_masters root] $pin_net [expr {$x0 + 1.0}] \
    [expr {[dict get $clock_bands root_y] + $offset}]]
  set count 1
  if {!$clock_middle_buffer} {
    # the root drives the bands' trees itself, over the trunk and the branches at the wide rule
    set shared $root
  } elseif {!$clock_centre_per_band} {
    set shared [clock_buffer ${name}_top_centre [dict get $clock_masters centre] [clock_output $root] \
      $middle_x [expr {[dict get $clock_bands centre_top] + $offset}]]
    incr count
  }
  foreach band {top bottom} {
    set band_y [expr {[dict get $clock_bands $band] + $offset}]
    set used 0
    dict for {key members} $by_tap {
      if {[lindex $key 0] eq $band} {
        set used 1
      }
    }
    if {!$used} continue
    if {$clock_middle_buffer && $clock_centre_per_band} {
      set centre [clock_buffer ${name}_top_centre_$band [dict get $clock_masters centre] [clock_output $root] \
        $middle_x [expr {[dict get $clock_bands centre_$band] + $offset}]]
      incr count
    } else {
      set centre $shared
    }
    # levels along the band, each node in the middle of its share; a node is built only where a tap below it
    # has sinks, and the last level's nodes are the taps
    set nodes [dict create 0 $centre]
    set parents {}
    set across 1
    set level 0
    foreach split $clock_tree_split {
      incr level
      set across [expr {$across * $split}]
      set span [expr {$tap_count / $across}]
      set next {}
      dict for {index parent} $nodes {
        for {set part 0} {$part < $split} {incr part} {
          set child [expr {$index * $split + $part}]
          set needed 0
          for {set region [expr {$child * $span}]} {$region < ($child + 1) * $span} {incr region} {
            if {[dict exists $by_tap [list $band $region]]} {
              set needed 1
            }
          }
          if {!$needed} continue
          dict set parents $child $parent
          if {$level == [llength $clock_tree_split]} {
            dict set next $child ""
            continue
          }
          set node_x [expr {$x0 + ($child + 0.5) * $width / $across}]
          if {!$clock_middle_buffer && $level == 1} {
            # Without a middle buffer the first level's nodes stand together at the trunk's end in the middle, so
            # that the root's net reaches each of them over the same length; each drives its share of the band.
            set node_x [expr {$middle_x + ($child - ($split - 1) / 2.0) * 2.0}]
          }
          set input [clock_output $parent]
          set node [clock_buffer ${name}_top_${band}_${level}_$child [dict get $clock_masters level] \
            $input $node_x $band_y]
          incr count
          dict set next $child $node
        }
      }
      set nodes $next
    }

    # Taps: a region whose leaves would load one tap with more than clock_tap_load drivers gets several, each
    # over an equal share of the region's length.
    set region_width [expr {$width / $tap_count}]
    dict for {index unused} $nodes {
      set members [dict get $by_tap [list $band $index]]
      set drivers 0
      set registers 0
      foreach member $members {
        if {[lindex $member 0] eq "driver"} {
          incr drivers
        } else {
          incr registers
        }
      }
      set load [expr {$drivers + int(ceil($registers / double($clock_leaf_size)))}]
      set shares [expr {max(1, int(ceil($load / double($clock_tap_load))))}]
      set region_x0 [expr {$x0 + $index * $region_width}]
      for {set share 0} {$share < $shares} {incr share} {
        set tap [clock_buffer ${name}_top_${band}_tap_${index}_$share [dict get $clock_masters tap] \
          [clock_output [dict get $parents $index]] [expr {$region_x0 + ($share + 0.5) * $region_width / $shares}] $band_y]
        incr count
        set registers {}
        foreach member $members {
          lassign $member kind x y iterm
          set part [expr {min($shares - 1, max(0, int(($x - $region_x0) / ($region_width / $shares))))}]
          if {$part != $share} continue
          if {$kind eq "driver"} {
            $iterm disconnect
            $iterm connect [clock_output $tap]
          } else {
            lappend registers [list $x $y $iterm]
          }
        }
        build_clock_leaves $name $band ${index}_$share $tap $registers
      }
    }
  }
  puts "clock top: $name, $count buffers above the leaves, [llength $sinks] registers, [llength $leaf_drivers] leaf drivers"
  return $root
}

# registers under a tap, in groups of at most clock_leaf_size, each with a leaf buffer in its middle
proc build_clock_leaves {name band label tap registers} {
  global clock_leaf_size clock_masters
  set group_index 0
  foreach group [clock_groups $registers $clock_leaf_size] {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $group {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set leaf [clock_buffer ${name}_leaf_${band}_${label}_$group_index [dict get $clock_masters leaf] \
      [clock_output $tap] [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    foreach member $group {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect [clock_output $leaf]
    }
    incr group_index
  }
}

# the tap whose region holds a point: {band region}
proc clock_tap_of {x y} {
  global clock_tree_split clock_bands
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set width [expr {[$core xMax] / double($dbu) - $x0}]
  set tap_count 1
  foreach split $clock_tree_split {
    set tap_count [expr {$tap_count * $split}]
  }
  set band [expr {$y > [dict get $clock_bands middle] ? "top" : "bottom"}]
  list $band [expr {min($tap_count - 1, max(0, int(($x - $x0) / ($width / $tap_count))))}]
}

# pin positions in microns with the pin's terminal
proc clock_pin_at {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm
}

source flow/settings.tcl
source flow/kit.tcl

set_thread_count $::env(THREADS)
read_kit
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set row_height 0.27
set site_width 0.054
# The outline is frozen at RTL freeze (52% at the floorplan then): the die and the core are fixed figures, and
# the utilization is reported against them.
set die_width $die_size_fixed_width
set die_height $die_size_fixed_height
set core_width [expr {round(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" $cell_area $macro_area \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros by kind, with their way, column or bank group read from the instance name
proc name_index {name words} {
  foreach word $words {
    if {[regexp -nocase "${word}\[a-z_\]*\\\[?(\[0-9\]+)" $name -> index]} {
      return $index
    }
  }
  if {[regexp {\[([0-9]+)\]} $name -> index]} {
    return $index
  }
  return -1
}

set tags {}
set sizes {}
set write_buffers {}
set reorder {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  switch -glob [[$inst getMaster] getName] {
    fakeram7_64x28 {
      dict set tags [name_index $name {way}] $inst
    }
    fakeram7_64x256 {
      dict set sizes [name_index $name {way}] $inst
    }
    fakeregfile_128x64 {
      if {[regexp -nocase {wbuf|write_buf} $name]} {
        dict set write_buffers [name_index $name {column col}] $inst
      } elseif {[regexp -nocase {rob|reorder} $name]} {
        set group [name_index $name {group bank}]
        regsub -nocase {(group|bank)[a-z_]*\[?[0-9]+} $name {} rest
        dict set reorder [list $group [name_index $rest {column col}]] $inst
      }
    }
  }
}
foreach {kind found keys} [list tag $tags {0 1 2 3} size $sizes {0 1 2 3} "write buffer" $write_buffers {0 1 2 3} \
  "reorder buffer" $reorder {{0 0} {0 1} {0 2} {0 3} {1 0} {1 1} {1 2} {1 3}}] {
  if {[lsort [dict keys $found]] ne [lsort $keys]} {
    error "$kind macros found as [dict keys $found], expected $keys"
  }
}

# one row of macros at mid-height, on a grid common to rows, sites and the M4 and M5 tracks
set grid_x 0.432
set grid_y 2.16
set middle [expr {$core_margin + $core_height / 2}]

# The pins are 36 nm wide on the macro's edge. The macro is moved off the grid by the few nanometres that put its
# pin edge between two M5 tracks, where the router reaches each pin by an M4 stub into the channel. With a track
# through the pins it stacks vias on them, and neighbouring pins' vias then short.
proc pin_offset {master orientation} {
  global dbu
  set width [expr {[$master getWidth] / double($dbu)}]
  set start [expr {$orientation eq "MY" ? $width - 0.036 : 0.0}]
  set offset [expr {fmod(0.018 - $start, 0.048)}]
  expr {$offset < 0 ? $offset + 0.048 : $offset}
}

proc put_macro {inst x orientation} {
  global grid_x grid_y middle dbu
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {round($x / $grid_x) * $grid_x + [pin_offset $master $orientation]}]
  set y [expr {round(($middle - $height / 2) / $grid_y) * $grid_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
  global dbu
  expr {[[$inst getMaster] getWidth] / double($dbu)}
}

# a facing pair: the west macro mirrored so that both pin edges face the channel between them
proc put_pair {west east centre channel} {
  set width [expr {[macro_width $west] + $channel + [macro_width $east]}]
  set left [expr {$centre - $width / 2}]
  put_macro $west $left MY
  put_macro $east [expr {$left + [macro_width $west] + $channel}] R0
}

# Centre: the four size macros face the tag macros, each with a channel of its own on its pin side, so that no
# channel carries two pin fields. The tag macros sit in the middle, under the request pins.
set size_width [macro_width [dict get $sizes 0]]
set tag_width [macro_width [dict get $tags 0]]
set tag_block [expr {2 * $tag_width + $tag_channel}]
set size_step [expr {$size_width + $size_channel}]
set centre_width [expr {4 * $size_step + $tag_block}]
set core_middle [expr {$core_margin + $core_width / 2}]
set centre_left [expr {$core_middle - $centre_width / 2}]
set centre_right [expr {$core_middle + $centre_width / 2}]

put_macro [dict get $sizes 0] $centre_left MY
put_macro [dict get $sizes 1] [expr {$centre_left + $size_step}] MY
put_macro [dict get $sizes 2] [expr {$centre_right - 2 * $size_step + $size_channel}] R0
put_macro [dict get $sizes 3] [expr {$centre_right - $size_width}] R0

set tag_height [expr {[[[dict get $tags 0] getMaster] getHeight] / double($dbu)}]
set tag_x [expr {round(($core_middle - $tag_block / 2) / $grid_x) * $grid_x}]
foreach {way column orientation shift} {0 0 MY 1 1 0 MY -1 2 1 R0 1 3 1 R0 -1} {
  set inst [dict get $tags $way]
  set x [expr {$tag_x + $column * ($tag_width + $tag_channel)}]
  set y [expr {round(($middle - $tag_height / 2 + $shift * ($tag_height / 2 + $grid_y / 2)) / $grid_y) * $grid_y}]
  set x [expr {round($x / $grid_x) * $grid_x + [pin_offset [$inst getMaster] $orientation]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# halves, west to east: reorder pair of the lower column, write buffer pair, reorder pair of the upper column
set half_width [expr {$centre_left - $core_margin - $centre_gap}]
set third [expr {$half_width / 3}]
set regfile_pair [expr {2 * [macro_width [dict get $write_buffers 0]] + $regfile_channel}]
if {$third < $regfile_pair + 2 * $macro_halo} {
  error "core too narrow for the register file pairs: [format %.1f $third] um for each of three pairs in a half"
}
set west_start $core_margin
set east_start [expr {$centre_right + $centre_gap}]
foreach {start first second} [list $west_start 0 1 $east_start 2 3] {
  put_pair [dict get $reorder [list 0 $first]] [dict get $reorder [list 1 $first]] [expr {$start + $third / 2}] $regfile_channel
  put_pair [dict get $write_buffers $first] [dict get $write_buffers $second] [expr {$start + 1.5 * $third}] $regfile_channel
  put_pair [dict get $reorder [list 0 $second]] [dict get $reorder [list 1 $second]] [expr {$start + 2.5 * $third}] $regfile_channel
}

# ports spread evenly over a stretch of one edge, in order
proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  lsort -dictionary $names
}

proc interleave {first second} {
  set names {}
  foreach a $first b $second {
    lappend names {*}[concat $a $b]
  }
  return $names
}

proc spread_pins {names edge from to} {
  global die_width die_height horizontal_pin_layer vertical_pin_layer placed_pins
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  if {$step < 0.2} {
    error "[format %.3f $step] um between pins on the $edge edge"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north {
        set layer $vertical_pin_layer
        set location [list [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}] $die_height]
      }
      south {
        set layer $vertical_pin_layer
        set location [list [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}] 0]
      }
      west {
        set layer $horizontal_pin_layer
        set location [list 0 [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    dict set placed_pins $name $edge
    incr index
  }
}

set placed_pins {}

# north: write and response data bit-sliced above their columns, control at the centre
set write_data [port_bits l2_wdat_data*]
set response_data [port_bits l2_rsp_data*]
set column_width [expr {($centre_left - $core_margin) / 2}]
foreach column {0 1 2 3} {
  set bits [lrange [interleave $write_data $response_data] [expr {128 * $column}] [expr {128 * $column + 127}]]
  if {$column < 2} {
    set from [expr {$core_margin + $column * $column_width}]
  } else {
    set from [expr {$centre_right + ($column - 2) * $column_width}]
  }
  spread_pins $bits north $from [expr {$from + $column_width}]
}
set control [concat [port_bits l2_wdat_valid] [port_bits l2_wdat_ready] [port_bits l2_req_valid] [port_bits l2_req_ready] \
  [port_bits l2_req_write] [port_bits l2_req_size*] [port_bits l2_req_id*] [port_bits l2_req_addr*] \
  [port_bits l2_rsp_valid] [port_bits l2_rsp_ready] [port_bits l2_rsp_last] [port_bits l2_rsp_size*] [port_bits l2_rsp_id*]]
spread_pins $control north $centre_left $centre_right

# south: each lane over its half, read and write bits alternating, forwarded clocks at the middle of the group
set command [concat [port_bits sch_cmd_valid] [port_bits sch_cmd_write] [port_bits sch_cmd_meta] [port_bits sch_cmd_tag*] \
  [port_bits sch_credit] [port_bits sch_cmd_addr*]]
set command_width [expr {[llength $command] * 0.8}]
foreach lane {0 1} {
  set data [interleave [port_bits rx${lane}_data*] [port_bits tx${lane}_data*]]
  set tag [interleave [port_bits rx${lane}_tag*] [port_bits tx${lane}_tag*]]
  set group [concat [lrange $data 0 127] [port_bits rx${lane}_valid] [port_bits tx${lane}_valid] [lrange $tag 0 7] \
    [port_bits rx_clk$lane] [port_bits tx_fclk$lane] [lrange $tag 8 end] [lrange $data 128 end]]
  if {$lane == 0} {
    spread_pins $group south $core_margin [expr {$core_middle - $command_width / 2}]
  } else {
    spread_pins $group south [expr {$core_middle + $command_width / 2}] [expr {$core_margin + $core_width}]
  }
}
spread_pins $command south [expr {$core_middle - $command_width / 2}] [expr {$core_middle + $command_width / 2}]

# west, from the south up: scan, read channel, clocks and resets, write channels
set west [concat [port_bits scan_out*] [port_bits scan_in*] [port_bits scan_en] [port_bits scan_mode] \
  [port_bits axi_r*] [port_bits axi_ar*] \
  [port_bits core_rst_n] [port_bits core_clk] [port_bits cfg_rst_n] [port_bits cfg_clk] \
  [port_bits axi_b*] [port_bits axi_w*] [port_bits axi_aw*]]
spread_pins $west west $core_margin [expr {$core_margin + $core_height}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed_pins [$bterm getName]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place on the edges: $unplaced"
}

# rows are cut around the macros, which leaves the keep-out free of cells
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# macro legality
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni $macro_orientations} {
    error "[$inst getName] is [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

write_db $::env(BUILD_DIR)/floorplan.odb

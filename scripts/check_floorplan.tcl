source flow/settings.tcl

set stage $::env(STAGE)
set failures {}
set results {}

proc judge {name passed figure} {
  global failures results
  lappend results [format "%-34s %-5s %s" $name [expr {$passed ? "pass" : "FAIL"}] $figure]
  if {!$passed} {
    lappend failures $name
  }
}

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(BUILD_DIR)/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# outline and utilization: cells and macros over the core, taps aside
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  if {[string match ENDCAP* [$master getType]] || [$master getType] eq "CORE_WELLTAP"} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
# The target is the specification's and not the setting, so that a floorplan built to a changed setting fails.
set utilization_target 0.52
if {$stage eq "floorplan"} {
  judge "utilization at the floorplan" [expr {abs($utilization - $utilization_target) <= 0.01}] \
    [format "%.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
} else {
  judge "utilization after $stage" 1 [format "%.1f%%" [expr {100 * $utilization}]]
}
# the outline frozen at RTL freeze, die 418.554 x 83.700 um; the specification's die area goal is 35,035 um2
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
judge "outline as frozen" [expr {abs($die_width - 418.554) < 0.001 && abs($die_height - 83.700) < 0.001 \
  && $die_width * $die_height <= 35035}] [format "die %.3f x %.3f um, %.0f um2 (frozen 418.554 x 83.700)" \
  $die_width $die_height [expr {$die_width * $die_height}]]
set aspect [expr {double([$die dx]) / [$die dy]}]
judge "outline aspect" [expr {abs($aspect - $core_aspect) <= 0.05}] [format "%.3f (target %.1f)" $aspect $core_aspect]

# macros: inside the core, apart, R0 or MY, fixed
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni $macro_orientations || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
judge "macros: 20, placed, R0 or MY" [expr {[llength $macros] == 20 && ![llength $bad]}] "[llength $macros] macros [lrange $bad 0 2]"

# keep-outs: no cell closer to a macro than the halo
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
judge "macro keep-outs" [expr {![llength $intruders]}] "[llength $intruders] cells within [format %.2f $macro_halo] um [lrange $intruders 0 1]"

# pins: edge by interface, lanes grouped in their halves, data bits in column order
proc edge_of {bterm} {
  global die
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {[$die yMax] - $y}] north [expr {$y - [$die yMin]}] south [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
  set best {}
  foreach {distance edge} $distances {
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $edge]
    }
  }
  lindex $best 1
}

set wrong {}
set positions {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend wrong "$name unplaced"
    continue
  }
  switch -regexp -- $name {
    {^l2_} { set edge north }
    {^(rx|tx)[01]_|^rx_clk|^tx_fclk|^sch_} { set edge south }
    default { set edge west }
  }
  if {[edge_of $bterm] ne $edge} {
    lappend wrong "$name on the [edge_of $bterm] edge"
  }
  set box [$bterm getBBox]
  dict set positions $name [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^(rx|tx)0_|^rx_clk0$|^tx_fclk0$} $name] && [dict get $positions $name] > $middle} {
    lappend wrong "$name in the east half"
  }
  if {[regexp {^(rx|tx)1_|^rx_clk1$|^tx_fclk1$} $name] && [dict get $positions $name] < $middle} {
    lappend wrong "$name in the west half"
  }
}
foreach bus {l2_wdat_data l2_rsp_data} {
  for {set bit 1} {$bit < 256} {incr bit} {
    if {[dict get $positions "$bus\[$bit\]"] <= [dict get $positions "$bus\[[expr {$bit - 1}]\]"]} {
      lappend wrong "$bus\[$bit\] out of order"
    }
  }
}
foreach name {l2_req_valid l2_rsp_valid} {
  if {[dict get $positions $name] <= [dict get $positions {l2_wdat_data[127]}] || [dict get $positions $name] >= [dict get $positions {l2_wdat_data[128]}]} {
    lappend wrong "$name not between the halves of the data"
  }
}
foreach name [dict keys $positions sch_*] {
  if {[dict get $positions $name] <= [dict get $positions {rx0_data[127]}] || [dict get $positions $name] >= [dict get $positions {rx1_data[0]}]} {
    lappend wrong "$name not between the lanes"
  }
}
judge "pin sides and order" [expr {![llength $wrong]}] "[llength [$block getBTerms]] ports, [llength $wrong] misplaced [lrange $wrong 0 2]"

# routing layers: signals and supplies on M1 to M7, pins too
set technology [[ord::get_db] getTech]
set top_level [[$technology findLayer M7] getRoutingLevel]
set high {}
foreach layer [list $min_routing_layer $max_routing_layer] {
  set level [[$technology findLayer $layer] getRoutingLevel]
  if {$level < 1 || $level > $top_level} {
    lappend high "setting $layer"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] on [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
judge "routing layers M1 to M7" [expr {![llength $high]}] "$min_routing_layer to $max_routing_layer [lrange [lsort -unique $high] 0 2]"

# scan: every flop but the reset synchronizers is a scan flop whose enable is scan_en, through buffers and inverter pairs
proc from_scan_enable {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {!$inverted}]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
      return 0
    }
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

if {$stage ne "floorplan"} {
  set flops 0
  set missing {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
      incr flops
      if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
        lappend missing "[$inst getName] enable"
      }
    } elseif {[regexp {^DFF} $master] && ![regexp {^DFFASRHQN} $master]} {
      lappend missing [$inst getName]
    }
  }
  judge "scan flops" [expr {$flops > 0 && ![llength $missing]}] "$flops scan flops, [llength $missing] missing [lrange $missing 0 2]"
  lappend results [format "%-34s %-5s %s" "scan chains" "-" "stitched after placement, not judged here"]
}

puts "check_floorplan $stage"
foreach line $results {
  puts $line
}
if {[llength $failures]} {
  error "[llength $failures] checks failed: [join $failures {, }]"
}

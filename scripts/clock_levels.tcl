# Late arrival of core_clk at each level of its distribution (flow/clock_top.tcl) at one corner, from the
# extracted wires of the final layout or the placement estimate of an earlier stage: the least and the most over
# the level's inputs and outputs, and the slew at its inputs. The plan's insertion budget is held against it.
source flow/settings.tcl
source flow/kit.tcl

set corner $::env(CORNER)
set stage $::env(STAGE)
set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/$stage.odb
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage in {route final}} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# late rising arrival of core_clk's rising edge at a pin, whichever edge the pin sees
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival $pin}
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]
      && ![regexp {\(core_clk \^\) [rf] [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return ""
  }
  return $late
}

set levels {
  {pin "pin to root input" {core_clk_top_root} A}
  {root "root buffer" {core_clk_top_root} Y}
  {centre_in "trunk to the middle buffers" {core_clk_top_centre*} A}
  {centre "middle buffers" {core_clk_top_centre*} Y}
  {branch_in "branches along the bands" {core_clk_top_top_1_* core_clk_top_bottom_1_*} A}
  {branch "branch buffers" {core_clk_top_top_1_* core_clk_top_bottom_1_*} Y}
  {tap_in "wires to the taps" {core_clk_top_top_tap_* core_clk_top_bottom_tap_*} A}
  {tap "taps" {core_clk_top_top_tap_* core_clk_top_bottom_tap_*} Y}
  {leaf_in "wires to the leaf buffers" {core_clk_leaf_*} A}
  {leaf "leaf buffers" {core_clk_leaf_*} Y}
}
set report [open $::env(BUILD_DIR)/clock_levels_${stage}_$corner.rpt w]
puts $report "core_clk late arrival by level, $stage, $corner corner, ps"
puts $report [format "%-34s %6s %8s %8s %10s" level pins least most "slew most"]
foreach level $levels {
  lassign $level key label patterns pin_name
  # without a middle buffer the root drives the branches, and the trunk is part of the next level's wire
  if {!$clock_middle_buffer && $key in {centre_in centre}} {
    puts $report [format "%-34s %6s" $label none]
    continue
  }
  set values {}
  set slews {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      set pin [get_pins -quiet [get_full_name $cell]/$pin_name]
      if {$pin eq ""} continue
      set value [late_arrival $pin]
      if {$value ne ""} {
        lappend values $value
        lappend slews [get_property $pin slew_max_rise]
      }
    }
  }
  if {![llength $values]} {
    error "no arrivals at level $label"
  }
  puts $report [format "%-34s %6d %8.1f %8.1f %10.1f" $label [llength $values] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [tcl::mathfunc::max {*}$slews]]
}

# the sinks: registers behind a leaf buffer, behind a clock gate, and the macros' clock pins
set groups {leaf {} gate {} macro {}}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set value [late_arrival $pin]
  if {$value eq ""} continue
  set source [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$source eq ""} continue
  set source_cell [get_property $source instance]
  set master [get_property $source_cell ref_name]
  if {[string match ICG* $master]} {
    dict lappend groups gate $value
  } elseif {[string match core_clk_leaf_* [get_full_name $source_cell]]} {
    dict lappend groups leaf $value
  }
}
foreach cell [get_cells -quiet macro_clock_buffer_*] {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/Y]] -filter "direction == input"] {
    set value [late_arrival $pin]
    if {$value ne ""} {
      dict lappend groups macro $value
    }
  }
}
foreach {key label} {leaf "registers behind leaf buffers" gate "registers behind clock gates" macro "macro clock pins"} {
  set values [dict get $groups $key]
  if {![llength $values]} {
    error "no arrivals at $label"
  }
  puts $report [format "%-34s %6d %8.1f %8.1f" $label [llength $values] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
}
close $report
set report [open $::env(BUILD_DIR)/clock_levels_${stage}_$corner.rpt]
puts [read $report]
close $report

source flow/kit.tcl

set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/$stage.odb

# One corner a session: with both loaded, a forwarded clock's latency mixes them.
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc [set ::env(SDC_[string toupper $mode])]
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage in {route final}} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Unconstrained endpoints fail the run. A forwarded clock's own output port counts as one, though its generated
# clock is all that it needs, so it is left out, and so is an input port that nothing reads.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set unread {}
foreach port [get_ports -filter "direction == input" *] {
  if {![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
    lappend unread [get_full_name $port]
  }
}
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [lrange [split [string trim $text] "\n"] 1 end] {
  set name [string trim $line]
  if {$name ne "" && $name ni $sources && $name ni $unread} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  error "[llength $unconstrained] unconstrained endpoints in mode $mode, such as [lrange $unconstrained 0 9]"
}

# Vt share over the standard cells, taps and fill aside
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set name [expr {$stage eq "place" ? "place_$mode" : "${stage}_${mode}_$corner"}]
set report $::env(BUILD_DIR)/$name.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
if {$stage ne "place"} {
  report_clock_latency >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
set summary [open $report a]
puts $summary [format "stage %s mode %s corner %s wns %.1f ps tns %.1f ps hold wns %.1f ps hold tns %.1f ps" $stage $mode \
  $corner [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $summary [format "cells %d slvt %d (%.1f%%), unread inputs %d" $cells $slvt [expr {100.0 * $slvt / $cells}] [llength $unread]]
close $summary
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

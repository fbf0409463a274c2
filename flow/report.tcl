source flow/kit.tcl

set mode $::env(MODE)
set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/place.odb
read_kit_libraries
read_sdc [set ::env(SDC_[string toupper $mode])]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Unconstrained endpoints fail the run. A forwarded clock's own output port counts as one, though its generated
# clock is all that it needs, so it is left out.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [lrange [split [string trim $text] "\n"] 1 end] {
  set name [string trim $line]
  if {$name ne "" && $name ni $sources} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  error "[llength $unconstrained] unconstrained endpoints in mode $mode, such as [lrange $unconstrained 0 9]"
}

# Vt share over the standard cells, taps aside
set slvt 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# slow corner, placed, ideal clocks
set report $::env(BUILD_DIR)/place_$mode.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 2 >> $report
set summary [open $report a]
puts $summary [format "mode %s wns %.1f ps tns %.1f ps hold wns %.1f ps" $mode [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts $summary [format "cells %d slvt %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $summary
report_design_area
report_worst_slack -max
report_tns

source flow/settings.tcl
source flow/kit.tcl

set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/cts.odb

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
# clock wires stay off M2 and M3, which the cell pins crowd
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# global route, which stops on overflow
global_route -congestion_report_file $::env(BUILD_DIR)/route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route: global, setup wns %.1f tns %.1f hold wns %.1f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# repair on global routes
global_route -start_incremental
repair_timing -setup -setup_margin 0
# Hold is repaired 15 ps past its limit, because the extracted wires read it about 10 ps worse than the
# global routes do.
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/route_congestion.rpt

estimate_parasitics -global_routing
puts [format "route: repaired, setup wns %.1f tns %.1f hold wns %.1f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# The router cures antenna violations at the end of its run. The kit has no diode cell, and its technology
# LEF no antenna rules, so the check after it should count none.
detailed_route -output_drc $::env(BUILD_DIR)/route_drc.rpt -droute_end_iter 64 \
  -droute_time_limit 2100 -verbose 1
set antennas [check_antennas -report_file $::env(BUILD_DIR)/route_antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after detailed routing"
}

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies [ord::get_db_block]

detailed_route -check_only -output_drc $::env(BUILD_DIR)/route_drc.rpt
set report [open $::env(BUILD_DIR)/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report

write_db $::env(BUILD_DIR)/route.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells {FILLER*} $::env(BUILD_DIR)/final.v

# routed timing from extracted wires, with the router's faults as warnings
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
  puts [format "route: corner %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
puts "route: drc violations $violations, antenna violations $antennas"

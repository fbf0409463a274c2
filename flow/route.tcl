source flow/settings.tcl
source flow/kit.tcl

set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/cts.odb

read_corners
read_modes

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
# Hold is repaired 10 ps past its limit, because the extracted wires read it about 10 ps worse than the
# global routes do.
repair_timing -hold -hold_margin 10

# The forwarded clocks are trimmed again on the global routes, whose delays lie nearer the final ones than the
# placement's. Each delay cell moves the forwarded edge about 25 ps later, and one goes in while the window's
# hold slack at the slow corner exceeds its setup slack by more than that.
set block [ord::get_db_block]
foreach lane {0 1} {
  set ports [get_ports "tx${lane}_valid tx${lane}_tag* tx${lane}_data*"]
  for {set step 0} {$step < 3} {incr step} {
    set setup [get_property [find_timing_paths -path_delay max -to $ports -corner slow] slack]
    set hold [get_property [find_timing_paths -path_delay min -to $ports -corner slow] slack]
    puts [format "route: tx%d forwarded clock step %d, setup %.1f hold %.1f" $lane $step $setup $hold]
    if {$hold - $setup < 25} break
    set inverter [[[[$block findBTerm tx_fclk$lane] getNet] getFirstOutput] getInst]
    if {[regexp {^BUFx} [[$inverter getMaster] getName]]} {
      set inverter [[[[$inverter findITerm A] getNet] getFirstOutput] getInst]
    }
    set delay [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [get_pins [$inverter getName]/A]] \
      -buffer_name tx${lane}_fclk_trim -net_name tx${lane}_fclk_trim_clock]
    set_dont_touch $delay
    estimate_parasitics -global_routing
  }
}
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

global_connect
check_supplies [ord::get_db_block]
write_db $::env(BUILD_DIR)/route.odb

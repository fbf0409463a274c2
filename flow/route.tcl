source flow/settings.tcl
source flow/kit.tcl

set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/cts.odb

read_corners

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
# clock wires stay off M2 and M3, which the cell pins crowd
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# global route, which stops on overflow
global_route -congestion_report_file $::env(BUILD_DIR)/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# the constraints after the wires, since the port budgets take the registers' mean clock arrival when read
read_modes
puts [format "route: global, setup wns %.1f tns %.1f hold wns %.1f" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# repair on global routes
global_route -start_incremental

repair_timing -setup -setup_margin 0

# Each read lane's capture flops are clocked early by their own tree, ahead of the FIFO words that they feed on
# the lane's main tree. Delay cells at each capture flop's output serve the eight words' hold at once, where
# hold repair would pad each word's input.
set capture_cells 0
allow_hold_cells
foreach flop [get_cells {u_rx_lane0.capture_* u_rx_lane1.capture_*}] {
  if {![regexp {^(SDF|DFF)} [get_property $flop ref_name]]} continue
  foreach output [get_pins -of_objects $flop -filter "direction == output"] {
    for {set step 0} {$step < $capture_hold_steps} {incr step} {
      set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      insert_buffer -buffer_cell $capture_hold_cell -load_pins $loads -buffer_name capture_hold \
        -net_name capture_hold_net
      incr capture_cells
    }
  }
}
bar_hold_cells
estimate_parasitics -global_routing
puts "route: $capture_cells delay cells behind the read lanes' capture flops"

# Hold is repaired here only where the leaves are balanced in the tree stage. Otherwise the repair stage takes
# it on extracted wires, after its leaf balance, since the global routes read the clock wires about 60 ps slow
# and a balance on them delays leaves that the extracted wires show in step. The delay cells are allowed, so that
# one cell gives the delay that an end needs.
if {!$clock_balance_extracted} {
  allow_hold_cells
  repair_timing -hold -hold_margin $route_hold_margin
  bar_hold_cells
}

# The forwarded clocks are trimmed again on the global routes, whose delays lie nearer the final ones than the
# placement's. Each delay cell moves the forwarded edge about 25 ps later, and one goes in while the window's
# hold slack at the slow corner exceeds its setup slack by more than that. The finishing stage sets the count
# again from one-corner sessions on extracted wires.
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
    set delay [insert_buffer -buffer_cell $fclk_trim_cell -load_pins [list [get_pins [$inverter getName]/A]] \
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

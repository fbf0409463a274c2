# Steps of the layout flow that use the router's own commands. The stage scripts call these procedures by the
# project's names only, so that another tool needs a new copy of this file and nothing else.

# Repairs slew, capacitance, setup and hold on the routed design in rounds, each rerouted and extracted again;
# the clock trees stay as they are.
# With recover set, the first round gives setup slack above the margin back for area.
proc repair_on_routes {setup_margin hold_margin rules {recover 0}} {
  set options [list -rounds 4 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args [list -droute_end_iter 20 -verbose 0]]
  if {$recover} {
    lappend options -recover
  }
  repair_routed_timing {*}$options
}

# Mends the markers that detailed routing leaves, and returns the count that remains.
proc mend_routes {} {
  finish_route
}

# Timing of a layout stage at one corner and in one mode, on the sign-off extractor's parasitics
# (flow/extract.tcl). A session holds one corner only, because with several loaded a forwarded clock's latency
# mixes them. The finishing stage reads the write lanes' windows and the ends short of hold from these lists.
source flow/settings.tcl
source flow/kit.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/$::env(STAGE).odb
foreach lib [set ::env([string toupper $corner]_LIBS)] {
  read_liberty $lib
}
# The parasitics come first, because the port budgets count from the registers' mean clock arrival, which the
# constraints take from the timer when they are read.
read_spef $::env(BUILD_DIR)/$::env(STAGE).spef
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set_propagated_clock [all_clocks]

set name [dict get {eco measure finish measure2} $::env(STAGE)]_${mode}_$corner
set result [open $::env(BUILD_DIR)/$name.txt.tmp w]

# rising arrival of core_clk at a pin, early and late
proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(core_clk \^\)[^\n]* r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising arrival of core_clk at [get_full_name $pin]"
  }
  list $early $late
}

proc worst_slack_to {delay pins} {
  set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1000]
  if {![llength $paths]} {
    error "no $delay path to [llength $pins] pins"
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

# Write lane windows. A step is the delay of a trim cell that the route stage put into the lane's forwarded
# clock, or into the other lane's where this one has none.
set block [ord::get_db_block]
proc windows {block result kind corner} {
  foreach lane {0 1} {
    dict set trim_cells $lane [lsort [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] \
      "^tx${lane}_fclk_trim"]]
  }
  foreach lane {0 1} {
    set ports [get_ports "tx${lane}_valid tx${lane}_tag* tx${lane}_data*"]
    set trims [dict get $trim_cells $lane]
    set sizer [lindex [concat $trims [dict get $trim_cells [expr {1 - $lane}]]] 0]
    if {$sizer eq ""} {
      error "neither forwarded clock has a trim cell to size a step by"
    }
    lassign [arrival [get_pins $sizer/A]] input_early input_late
    lassign [arrival [get_pins $sizer/Y]] output_early output_late
    set setup_step [expr {$output_early - $input_early}]
    set hold_step [expr {$output_late - $input_late}]
    if {$setup_step < 5 || $hold_step < 5} {
      error "a delay step of tx$lane moves its window by under 5 ps at $corner"
    }
    set setup [worst_slack_to max $ports]
    set hold [worst_slack_to min $ports]
    puts [format "measure: %s %s tx%d with %d steps, setup %.1f hold %.1f, a step %.1f ps early, %.1f ps late" \
      $kind $corner $lane [llength $trims] $setup $hold $setup_step $hold_step]
    puts $result [list $kind $lane [llength $trims] $setup $hold $setup_step $hold_step]
  }
}
if {$mode eq "func"} {
  windows $block $result window $corner
}

# Ends short of the finishing stage's hold target or within reach of it, and setup slack where it could bar a
# delay cell
# ends up to 15 ps above the target are listed too, for the padding of short ends' neighbours on a net
set sibling_reach 15.0
set short [find_timing_paths -path_delay min -slack_max [expr {$finish_hold_target + $sibling_reach}] \
  -group_path_count 100000 -endpoint_path_count 1]
foreach path $short {
  puts $result [list hold [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set late [find_timing_paths -path_delay max -slack_max $finish_setup_guard -group_path_count 100000 \
  -endpoint_path_count 1]
foreach path $late {
  puts $result [list setup [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set under [llength [lsearch -all -exact [lmap path $short {expr {[get_property $path slack] < $finish_hold_target}}] 1]]
puts [format "measure: %s %s, %d ends under %.1f ps of hold, %d under %.1f ps of setup, worst hold %.1f ps" \
  $mode $corner $under $finish_hold_target [llength $late] $finish_setup_guard [sta::worst_slack -min]]

# The windows again on the router's own extraction, which takes the wide rule at its drawn width as the layout
# has it, and which make targets reads; the trim must suit both.
if {$mode eq "func"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  windows $block $result drawn $corner
}

close $result
file rename -force $::env(BUILD_DIR)/$name.txt.tmp $::env(BUILD_DIR)/$name.txt

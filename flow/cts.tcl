source flow/settings.tcl
source flow/kit.tcl

set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/place.odb

# slow corner for setup, both for hold
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FUNC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# The tree builder would put the macros on a tree of their own, clocked well ahead of the registers that they
# talk to. Their clock pins are taken off before the tree is built and hung on its register leaves afterwards.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins held back"

# The tree builder does not follow case analysis, so it would hang the read lanes and the cfg registers on
# core_clk's tree through the test clock muxes. The muxes' core_clk inputs are taken off while the trees are
# built, which gives each functional clock a tree of its own, and are joined again at core_clk's root.
set test_clocks {}
foreach inst [$block getInsts] {
  if {![regexp {clock_mux[0-9]*\.mux$} [$inst getName]]} continue
  set iterm [$inst findITerm A1]
  lappend test_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
if {[llength $test_clocks] != 3} {
  error "[llength $test_clocks] test clock muxes found, expected 3"
}

# LVT buffers only, so that the tree does not move with the data paths' Vt swaps
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set_cts_config -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -tree_buf BUFx12f_ASAP7_75t_L
clock_tree_synthesis -max_skew 30 -sink_clustering_size 24 -sink_clustering_max_diameter 40 -no_inverters \
  -no_gate_clones

foreach entry $test_clocks {
  lassign $entry iterm name
  $iterm connect [$block findNet $name]
}

# register leaves below a net, through the tree's buffers
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^BUFx} $name]} {
        incr buffers
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend pending [$pin getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $name]} {
        incr flops
      }
    }
    if {$flops && !$buffers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

# Each macro gets a leaf buffer of its own beside its clock pins, driven from the net that feeds the nearest
# register leaf, so that it is clocked with the registers rather than a leaf and a long wire later.
set macro_pins {}
foreach entry $macro_clocks {
  lassign $entry iterm name
  dict lappend macro_pins [list [[$iterm getInst] getName] $name] $iterm
}
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set macro_buffers {}
set index 0
dict for {key iterms} $macro_pins {
  lassign $key macro name
  set net [$block findNet $name]
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best ""
  set distance ""
  foreach leaf [leaf_nets $net] {
    set location [driver_location $leaf]
    set span [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance eq "" || $span < $distance} {
      set distance $span
      set best $leaf
    }
  }
  if {$best eq ""} {
    set source $net
  } else {
    set source [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $leaf_master macro_clock_buffer_$index]
  set leaf [odb::dbNet_create $block macro_clock_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $leaf
  foreach iterm $iterms {
    $iterm connect $leaf
  }
  $buffer setLocation [expr {$x - [$leaf_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $buffer [lindex $iterms 0]]
  incr index
}
detailed_placement

# Port budgets follow the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A macro's leaf buffer that still clocks it late against the registers' mean moves up the tree a level at a
# time, because a late macro costs hold buffers on every input and setup on its read path.
proc arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}
set register_mean [mean_clock_arrival core_clk slow]
foreach entry $macro_buffers {
  lassign $entry buffer iterm
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  for {set level 0} {$level < 3} {incr level} {
    set late [expr {[arrival $pin] - $register_mean}]
    set input [$buffer findITerm A]
    set driver [[[$input getNet] getFirstOutput] getInst]
    if {$late < 20 || ![regexp {^BUFx} [[$driver getMaster] getName]]} break
    $input connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
  }
  set late [expr {[arrival $pin] - $register_mean}]
  puts [format "cts: [$buffer getName] %d levels up, %.1f ps after the registers' mean" $level $late]
}

# cfg_clk's tree is small, so delay cells after its test clock mux pad it to core_clk's insertion. Paths
# between the two domains are then timed with about the skew of one tree.
proc mean_latency {clock} {
  with_output_to_variable text {report_clock_latency -clock $clock -corner slow}
  regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $text -> early late
  expr {($early + $late) / 2}
}
set cfg_mux ""
foreach entry $test_clocks {
  set inst [[lindex $entry 0] getInst]
  if {[string match *cfg_clock_mux* [$inst getName]]} {
    set cfg_mux $inst
  }
}
if {$cfg_mux eq ""} {
  error "cfg_clk test clock mux not found"
}
for {set step 0} {$step < 40} {incr step} {
  set gap [expr {[mean_latency core_clk] - [mean_latency cfg_clk]}]
  puts [format "cts: cfg_clk padding step %d, %.1f ps behind core_clk" $step $gap]
  if {$gap < 15} break
  set delay [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[[$cfg_mux findITerm Y] getNet] getName]] \
    -buffer_name cfg_clock_delay -net_name cfg_clock_delay]
  set_dont_touch $delay
  estimate_parasitics -placement
}

# the muxes are clock cells, kept out of repair's Vt swaps
foreach entry $test_clocks {
  set_dont_touch [get_cells [[[lindex $entry 0] getInst] getName]]
}

# The forwarded clock leaves through one inverter, while the lane's data wait for a clock gate, its branch and
# the flops. Delay cells ahead of the inverter move the forwarded edge until the window's setup and hold
# slacks at the slow corner are about equal.
foreach lane {0 1} {
  set ports [get_ports "tx${lane}_valid tx${lane}_tag* tx${lane}_data*"]
  set inverter [[[[$block findBTerm tx_fclk$lane] getNet] getFirstOutput] getInst]
  if {[[$inverter getMaster] getName] ne "CKINVDCx5p33_ASAP7_75t_L"} {
    error "tx_fclk$lane is driven by [$inverter getName], not by the forwarded clock inverter"
  }
  for {set step 0} {$step < 8} {incr step} {
    set setup [get_property [find_timing_paths -path_delay max -to $ports -corner slow] slack]
    set hold [get_property [find_timing_paths -path_delay min -to $ports -corner slow] slack]
    puts [format "cts: tx%d forwarded clock step %d, setup %.1f hold %.1f" $lane $step $setup $hold]
    if {$hold - $setup < 30} break
    set delay [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list [get_pins [$inverter getName]/A]] \
      -buffer_name tx${lane}_fclk_delay -net_name tx${lane}_fclk_delay]
    set_dont_touch $delay
    estimate_parasitics -placement
  }
}

puts "cts: tree built"
foreach corner {slow fast} {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 40 -format end

# timing repair, then hold at both corners
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10

detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "cts: repaired"
foreach corner {slow fast} {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
  puts [format "cts: corner %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}

global_connect
check_supplies $block

write_db $::env(BUILD_DIR)/cts.odb

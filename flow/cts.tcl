source flow/settings.tcl
source flow/kit.tcl
source flow/clock_top.tcl

set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/stitch.odb

read_corners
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

# Each read lane's capture flops get a short tree of their own, built after the lane's main tree from the test
# clock mux's output, so that they see the lane clock early and within a few picoseconds of each other. The
# lane's FIFO write side stays on the main tree, a branch later.
proc capture_flops {block lane} {
  set flops {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^rx${lane}_(valid|tag|data)" [$bterm getName]]} continue
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUFx} $master]} {
          lappend pending [[$inst findITerm Y] getNet]
        } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
          lappend flops $inst
        }
      }
    }
  }
  lsort -unique $flops
}
set capture {}
foreach lane {0 1} {
  set flops [capture_flops $block $lane]
  if {[llength $flops] != 137} {
    error "lane $lane has [llength $flops] capture flops, expected 137"
  }
  foreach inst $flops {
    [$inst findITerm CLK] disconnect
  }
  dict set capture $lane $flops
}

# The tree builder does not follow case analysis, so it would hang the read lanes and the cfg registers on
# core_clk's tree through the test clock muxes. The muxes' core_clk inputs are taken off while the trees are
# built, which gives each functional clock a tree of its own, and are joined again once the trees stand.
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

# each mux stands at its functional clock's pin, so that the pin reaches it without a buffer
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
foreach entry $test_clocks {
  set mux [[lindex $entry 0] getInst]
  set pin [[[$mux findITerm B1] getNet] getBTerms]
  if {[llength $pin] != 1} {
    error "[$mux getName] has no clock pin on its B1 input"
  }
  set box [[lindex $pin 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$mux getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$mux getMaster] getHeight])}]
  $mux setLocation $x $y
  $mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_L]
  puts "cts: [$mux getName] moved to [[lindex $pin 0] getName]"
}

# LVT buffers only, so that the tree does not move with the data paths' Vt swaps
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set_cts_config -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L -tree_buf BUFx12f_ASAP7_75t_L

# Clock gates sit at the leaves. A gate is copied for each group of nearby registers within one tap's region,
# and each copy stands in the middle of its group, so that gated registers are clocked from the same depth of
# the tree as the others.
set gate_group 24
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gate_copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster $gate_master
  set output [$inst findITerm GCLK]
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
    }
  }
  # groups within each tap's region, at most gate_group registers each
  set by_region {}
  foreach sink $sinks {
    dict lappend by_region [clock_tap_of {*}[lmap value [lrange $sink 0 1] {expr {$value / double([$block getDbUnitsPerMicron])}}]] $sink
  }
  set groups {}
  foreach region [lsort [dict keys $by_region]] {
    set members [lsort -real -index 0 [dict get $by_region $region]]
    set count [expr {int(ceil([llength $members] / double($gate_group)))}]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    for {set group 0} {$group < $count} {incr group} {
      lappend groups [lrange $members [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    }
  }
  set index 0
  foreach members [lrange $groups 1 end] {
    incr index
    set name "[$inst getName]_leaf$index"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach member $members {
      lassign $member member_x member_y iterm
      $iterm disconnect
      $iterm connect $net
      set x [expr {$x + $member_x}]
      set y [expr {$y + $member_y}]
    }
    $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
  # the original gate moves to the middle of the group that it keeps
  set x 0
  set y 0
  set kept [lindex $groups 0]
  foreach member $kept {
    set x [expr {$x + [lindex $member 0]}]
    set y [expr {$y + [lindex $member 1]}]
  }
  $inst setLocation [expr {$x / [llength $kept]}] [expr {$y / [llength $kept]}]
}
puts "cts: $gate_copies clock gate copies at the leaves"
detailed_placement

# Each macro gets a leaf buffer of its own beside its clock pins, hung on its region's tap like a register group.
set macro_pins {}
foreach entry $macro_clocks {
  lassign $entry iterm name
  dict lappend macro_pins [list [[$iterm getInst] getName] $name] $iterm
}
set macro_drivers {}
set index 0
dict for {key iterms} $macro_pins {
  lassign $key macro name
  if {$name ne "core_clk"} {
    error "$macro is clocked by $name, not by core_clk"
  }
  lassign [clock_pin_at [lindex $iterms 0]] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $clock_masters macro]] macro_clock_buffer_$index]
  set leaf [odb::dbNet_create $block macro_clock_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  foreach iterm $iterms {
    $iterm connect $leaf
  }
  clock_place $buffer [expr {$x - 0.5}] $y
  lappend macro_drivers [list $x $y [$buffer findITerm A]]
  incr index
}

# core_clk and cfg_clk: registers are grouped under leaf buffers, gates and inverters hang on the taps
proc clock_top_sinks {net} {
  set registers {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]] || [string match CKINV* [$master getName]]} {
      lappend drivers [clock_pin_at $iterm]
    } elseif {[$master isSequential]} {
      lappend registers [clock_pin_at $iterm]
    } else {
      error "[[$iterm getInst] getName] ([$master getName]) on [$net getName] is no register, gate or inverter"
    }
  }
  list $registers $drivers
}
set core_net [[$block findBTerm core_clk] getNet]
lassign [clock_top_sinks $core_net] registers drivers
build_clock_top core_clk $core_net $registers [concat $drivers $macro_drivers]
set cfg_mux ""
foreach entry $test_clocks {
  if {[string match *cfg_clock_mux* [[[lindex $entry 0] getInst] getName]]} {
    set cfg_mux [[lindex $entry 0] getInst]
  }
}
if {$cfg_mux eq ""} {
  error "cfg_clk test clock mux not found"
}
set cfg_net [[$cfg_mux findITerm Y] getNet]
lassign [clock_top_sinks $cfg_net] registers drivers
build_clock_top cfg_clk $cfg_net $registers $drivers
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^(core|cfg)_clk_top_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# the read lanes' trees from their muxes, built by the tree builder
set lane_nets {}
foreach entry $test_clocks {
  set mux [[lindex $entry 0] getInst]
  if {[regexp {rx_clock_mux[01]} [$mux getName]]} {
    lappend lane_nets [[[$mux findITerm Y] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $lane_nets -max_skew 30 -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -no_inverters -no_gate_clones

foreach entry $test_clocks {
  lassign $entry iterm name
  $iterm connect [$block findNet $name]
}

# The tree builder sizes the muxes down and puts a buffer between each functional clock pin and its mux, where
# the mux stands at the pin. The mux gets its strong size back and the buffer goes, which takes both delays off
# the lanes' insertion.
foreach entry $test_clocks {
  set mux [[lindex $entry 0] getInst]
  $mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_L]
  set input [$mux findITerm B1]
  set driver [[$input getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![regexp {^BUFx} [[$buffer getMaster] getName]] || [llength [[$input getNet] getITerms]] != 2} continue
  set pin_net [[$buffer findITerm A] getNet]
  if {[llength [$pin_net getBTerms]] != 1 || [llength [$pin_net getITerms]] != 1} continue
  set old_net [$input getNet]
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $old_net
  $input connect $pin_net
  puts "cts: [$mux getName] driven by its pin without a buffer"
}

# capture trees: a driver at the lane's clock pin, fed from the mux's output ahead of the main tree, and a
# leaf buffer in the middle of each group of up to 24 flops along the band under the lane's pins
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set capture_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach lane {0 1} {
  set mux ""
  foreach entry $test_clocks {
    if {[string match *rx_clock_mux$lane* [[[lindex $entry 0] getInst] getName]]} {
      set mux [[lindex $entry 0] getInst]
    }
  }
  set flops {}
  foreach inst [dict get $capture $lane] {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -real -index 0 $flops]
  set groups [expr {int(ceil([llength $flops] / 24.0))}]
  set size [expr {int(ceil([llength $flops] / double($groups)))}]

  set root [odb::dbInst_create $block $root_master rx${lane}_capture_root]
  set root_net [odb::dbNet_create $block rx${lane}_capture_root_clock]
  $root_net setSigType CLOCK
  [$root findITerm A] connect [[$mux findITerm Y] getNet]
  [$root findITerm Y] connect $root_net
  set centre_x 0
  set centre_y 0
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $flops [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set leaf [odb::dbInst_create $block $capture_master rx${lane}_capture_leaf$group]
    set leaf_net [odb::dbNet_create $block rx${lane}_capture_leaf${group}_clock]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $leaf_net
    set x 0
    set y 0
    foreach member $members {
      [[lindex $member 2] findITerm CLK] connect $leaf_net
      set x [expr {$x + [lindex $member 0]}]
      set y [expr {$y + [lindex $member 1]}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    set centre_x [expr {$centre_x + $x}]
    set centre_y [expr {$centre_y + $y}]
  }
  # the root stands at the lane's clock pin, beside the mux, just above the band of capture flops
  set pin_box [[$block findBTerm rx_clk$lane] getBBox]
  clock_place $root [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {[$core yMin] / double($dbu) + 2.0}]
  puts "cts: lane $lane capture tree, $groups leaves"
}

# The clock's upper nets are drawn wide on M4 to M7, the leaf nets at the default rule, because their pins crowd
# M1 to M3. Each width must be one of the layer's width table (0.12 um on M4 and M5, 0.16 um on M6 and M7), since
# the router lays a net whose rule width is not in the table at the default width; spacing is the wide wires' 0.072.
create_ndr -name clock_trunk -width {M4:M5 0.12 M6:M7 0.16} -spacing {M1:M3 0.036 M4:M7 0.072}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getInst] isBlock] || [[[$iterm getInst] getMaster] isSequential])} {
      set leaf 1
      break
    }
  }
  if {!$leaf && [llength [$net getITerms]] > 1} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "cts: $trunks clock nets on the wide rule"
# Port budgets follow the tree, so the constraints are read again once it stands and its wires are estimated:
# the budgets count from the registers' mean clock arrival as the timer gives it while they are read.
estimate_parasitics -placement
read_modes

proc arrival {pin {clock core_clk}} {
  with_output_to_variable text {report_arrival -scene slow $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}
# Mean rising arrival over the registers that a clock reaches in func at the slow corner. The test clock muxes
# let core_clk reach the lanes' and cfg_clk's registers too, since shift is loaded alongside: for core_clk those
# are left out.
proc register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    with_output_to_variable text {report_arrival -scene slow $pin}
    set others 0
    foreach other {cfg_clk rx_clk0 rx_clk1} {
      if {$other ne $clock && [string first "($other ^)" $text] >= 0} {
        set others 1
      }
    }
    if {$others || ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} continue
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
  if {!$count} {
    error "no register arrivals of $clock"
  }
  expr {$sum / $count}
}
set register_mean [register_mean core_clk]
puts [format "cts: core_clk registers' mean arrival %.1f ps" $register_mean]

# In shift the read lanes' trees take core_clk through their test clock muxes. Each mux's core_clk input is
# tapped from a buffer of core_clk's tree near the mux, at the level whose arrival puts the lane's registers near
# the mean of core_clk's own, so that shift paths between the domains need little hold repair. A wire from the
# pin would be long and slow.
set dbu [$block getDbUnitsPerMicron]
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match core_clk_top_* [$inst getName]]} {
    lappend tree_buffers $inst
  }
}
foreach entry $test_clocks {
  lassign $entry iterm name
  set mux [$iterm getInst]
  if {![regexp {rx_clock_mux([01])} [$mux getName] -> lane]} continue
  set output [arrival [get_pins [$mux getName]/Y] rx_clk$lane]
  set mux_delay [expr {$output - [arrival [get_pins [$mux getName]/B1] rx_clk$lane]}]
  set target [expr {$register_mean - ([register_mean rx_clk$lane] - $output) - $mux_delay}]
  lassign [$mux getLocation] mux_x mux_y
  set best ""
  set best_gap ""
  foreach buffer $tree_buffers {
    lassign [$buffer getLocation] x y
    if {abs($x - $mux_x) + abs($y - $mux_y) > 120 * $dbu} continue
    set tap [arrival [get_pins [$buffer getName]/Y]]
    if {$tap eq ""} continue
    set gap [expr {abs($tap - $target)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $buffer
      set best_gap $gap
      set best_tap $tap
    }
  }
  if {$best eq ""} {
    error "no core_clk tree buffer within 120 um of [$mux getName]"
  }
  $iterm disconnect
  $iterm connect [[$best findITerm Y] getNet]
  puts [format "cts: %s takes core_clk from %s at %.1f ps, aim %.1f ps" [$mux getName] [$best getName] $best_tap $target]
}
estimate_parasitics -placement

# cfg_clk's buffers beside core_clk's drive far less, so its registers are clocked early: 36 ps before
# core_clk's mean at SS on the extracted layout without padding (runs/clocks-designed.rst). Delay cells after its
# test clock mux make that up. Their number is a setting, because the estimate during this stage reads the two
# means tens of picoseconds apart from the extracted figures, in either direction.
set cfg_mux ""
foreach entry $test_clocks {
  set inst [[lindex $entry 0] getInst]
  if {[string match *cfg_clock_mux* [$inst getName]]} {
    set cfg_mux $inst
  }
}
for {set step 0} {$step < $cfg_clock_padding} {incr step} {
  set delay [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [[[$cfg_mux findITerm Y] getNet] getName]] \
    -buffer_name cfg_clock_delay -net_name cfg_clock_delay]
  set_dont_touch $delay
}
estimate_parasitics -placement
puts [format "cts: %d delay cells after the cfg_clk mux; estimated means: core_clk %.1f ps, cfg_clk %.1f ps" \
  $cfg_clock_padding $register_mean [register_mean cfg_clk]]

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
  if {[regexp {^BUFx} [[$inverter getMaster] getName]]} {
    set inverter [[[[$inverter findITerm A] getNet] getFirstOutput] getInst]
  }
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

# A leaf whose registers the tree reaches far ahead of the latest, such as a region's small last group, gets a
# delay buffer ahead of its driver, so that the skew of core_clk and cfg_clk keeps some margin under its limit
# of 80 ps on any placement. The window is taken from the latest sink at the slow corner. With
# clock_balance_extracted the repair stage does this on extracted wires instead (flow/clock_balance.tcl).
set leaf_window 70
# Registers of the read lanes are left out, and those of cfg_clk are taken on cfg_clk, because core_clk
# reaches both through the test clock muxes as well.
proc leaf_arrivals {} {
  set latest {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_clock_gate]} continue
    with_output_to_variable text {report_arrival -scene slow $pin}
    if {[string first "(rx_clk0 ^)" $text] >= 0 || [string first "(rx_clk1 ^)" $text] >= 0} continue
    set clock core_clk
    if {[string first "(cfg_clk ^)" $text] >= 0} {
      set clock cfg_clk
    }
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} continue
    set driver [get_property [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] instance]
    set name [get_full_name $driver]
    if {![dict exists $latest $name] || $late > [lindex [dict get $latest $name] 0]} {
      dict set latest $name [list $late $driver]
    }
  }
  return $latest
}
set delays 0
for {set round 0} {!$clock_balance_extracted && $round < 2} {incr round} {
  set latest [leaf_arrivals]
  set insertion [tcl::mathfunc::max {*}[lmap entry [dict values $latest] {lindex $entry 0}]]
  set delayed 0
  dict for {name entry} $latest {
    lassign $entry late driver
    if {$late >= $insertion - $leaf_window || ![regexp {_leaf_|gate_leaf} $name]} continue
    set input [get_pins -of_objects $driver -filter "direction == input && is_clock == 1"]
    if {![llength $input]} {
      set input [get_pins -of_objects $driver -filter "direction == input"]
    }
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $input] \
      -buffer_name clock_leaf_delay$delays -net_name clock_leaf_delay${delays}_clock]
    set_dont_touch $buffer
    incr delays
    incr delayed
    puts [format "cts: %s at %.1f ps, %.1f ps under the latest, delayed" $name $late [expr {$insertion - $late}]]
  }
  estimate_parasitics -placement
  puts [format "cts: leaf balance round %d, %d leaves delayed, latest sink %.1f ps" $round $delayed $insertion]
}

puts "cts: tree built"
foreach corner {slow fast} {
  report_clock_latency -corner $corner
  report_clock_skew -corner $corner
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 40 -format end

# the built tree before any repair, for the table of hold causes (scripts/hold_causes.tcl)
write_db $::env(BUILD_DIR)/cts_tree.odb

# Setup repair keeps 10 ps in hand for routing. Hold is repaired here only where the settings ask for it: the
# placement estimate of the clock wires reads the skew at FF about twice the extracted figure, so most buffers
# that it asks for are not needed once routed, and none is ever taken out again.
repair_timing -setup -setup_margin 10
if {$cts_hold_repair} {
  repair_timing -hold -hold_margin 0
}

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

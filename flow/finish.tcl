source flow/settings.tcl
source flow/kit.tcl
source tools/layout_hooks.tcl

set_thread_count $::env(THREADS)
# Two rounds: the first trims the forwarded clocks and pads hold on the repaired layout, the second pads what
# the first left short, measured again on its extracted result, since a padded net's driver then sees another
# load.
set round $::env(ROUND)
set source [dict get {1 eco 2 finish} $round]
set measures [dict get {1 measure 2 measure2} $round]
read_db $::env(BUILD_DIR)/$source.odb

read_corners
read_modes

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

# The last timing before fill, from one-corner sessions on the sign-off extractor's parasitics
# (flow/measure.tcl): the write lanes' windows, the ends short of hold and the setup slack beside them.
set windows {}
set hold_slack {}
set setup_slack {}
foreach mode {func shift} {
  foreach corner {slow typical fast} {
    set file [open $::env(BUILD_DIR)/${measures}_${mode}_$corner.txt]
    while {[gets $file line] >= 0} {
      switch -- [lindex $line 0] {
        window - drawn {
          lassign $line kind lane trims setup hold setup_step hold_step
          dict set windows "$kind $corner" $lane [list $trims $setup $hold $setup_step $hold_step]
        }
        hold - setup {
          lassign $line kind pin slack
          set table ${kind}_slack
          if {![dict exists [set $table] $pin] || $slack < [dict get [set $table] $pin]} {
            dict set $table $pin $slack
          }
        }
        default {
          error "unreadable line in ${measures}_${mode}_$corner.txt: $line"
        }
      }
    }
    close $file
  }
}
if {[dict size $windows] != 6} {
  error "window figures for [dict size $windows] corners and extractions, six expected"
}

proc fclk_driver {block lane} {
  set inverter [[[[$block findBTerm tx_fclk$lane] getNet] getFirstOutput] getInst]
  if {[regexp {^BUFx} [[$inverter getMaster] getName]]} {
    set inverter [[[[$inverter findITerm A] getNet] getFirstOutput] getInst]
  }
  return $inverter
}

if {$round == 2} {
  remove_fillers
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Forwarded clock trim. Each lane takes the count of delay steps that leaves the largest least window slack
# over the three corners, both checks and both extractions; trim cells that the route stage put in may be taken
# out again.
set changed_nets {}
foreach lane [expr {$round == 1 ? {0 1} : {}}] {
  set trims [lsort [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] "^tx${lane}_fclk_trim"]]
  set best_steps 0
  set best_slack -1e9
  for {set steps [expr {-[llength $trims]}]} {$steps <= $fclk_trim_most} {incr steps} {
    set least 1e9
    foreach view [dict keys $windows] {
      lassign [dict get $windows $view $lane] count setup hold setup_step hold_step
      if {$count != [llength $trims]} {
        error "the $view session counts $count trim cells in tx$lane, the layout [llength $trims]"
      }
      set least [tcl::mathfunc::min $least [expr {$setup + $steps * $setup_step}] [expr {$hold - $steps * $hold_step}]]
    }
    if {$least > $best_slack} {
      set best_slack $least
      set best_steps $steps
    }
  }
  puts [format "finish: tx%d forwarded clock %+d steps, least window slack %.1f ps foreseen" $lane $best_steps $best_slack]

  for {set step 0} {$step < -$best_steps} {incr step} {
    set trim [lindex $trims end-$step]
    unset_dont_touch [get_cells $trim]
    remove_buffers $trim
  }
  set inverter [fclk_driver $block $lane]
  for {set step 0} {$step < $best_steps} {incr step} {
    set delay [insert_buffer -buffer_cell $fclk_trim_cell -load_pins [list [get_pins [$inverter getName]/A]] \
      -buffer_name tx${lane}_fclk_trim -net_name tx${lane}_fclk_trim_clock]
    set_dont_touch $delay
  }
  if {$best_steps != 0} {
    lappend changed_nets [[[fclk_driver $block $lane] findITerm A] getNet]
  }
}

# Hold. Each end under the target gets delay cells at its pin, the smaller one where it falls short by little,
# unless the slow corner's setup slack there can't carry them. The other ends of its net within reach of the
# target get the smaller cell as well, because padding some loads of a net alone speeds up its driver for the
# rest. The write lanes' pins are left to the trim: in shift mode these sessions read their hold up to 35 ps
# under the sign-off's, whose reference register for the port budgets differs.
proc hold_cells_for {need} {
  global finish_small_reach finish_large_reach finish_hold_cells finish_setup_cost
  if {$need <= $finish_small_reach} {
    return [list [lindex $finish_hold_cells 0] 1 [lindex $finish_setup_cost 0]]
  }
  set count [expr {int(ceil($need / $finish_large_reach))}]
  list [lindex $finish_hold_cells 1] $count [expr {$count * [lindex $finish_setup_cost 1]}]
}
proc pin_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "no pin $name in the layout"
  }
  return $pin
}

# the ends to pad, each with its shortfall
set pads {}
dict for {name slack} $hold_slack {
  if {$slack >= $finish_hold_target || [regexp {^tx[01]_} $name]} continue
  dict set pads $name [expr {$finish_hold_target - $slack}]
  if {[get_pins -quiet $name] eq ""} continue
  foreach load [get_pins -of_objects [get_nets -of_objects [pin_of $name]] -filter "direction == input"] {
    set other [get_full_name $load]
    if {[dict exists $hold_slack $other] && ![dict exists $pads $other] && ![regexp {^tx[01]_} $other]} {
      dict set pads $other [expr {max(0.0, $finish_hold_target - [dict get $hold_slack $other])}]
    }
  }
}

allow_hold_cells
set padded 0
set barred {}
dict for {name need} $pads {
  lassign [hold_cells_for $need] cell count cost
  set pin [pin_of $name]
  if {[get_pins -quiet $name] eq ""} {
    # an output port takes buffers of about 8 ps at FF, like a macro pin
    set cell BUFx2_ASAP7_75t_L
    set count [expr {max(1, int(ceil($need / 8.0)))}]
    set cost [expr {35.0 * $count}]
  } else {
    set instance [get_property $pin instance]
    if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
      # a delay cell into a macro pin's load is slow at SS, so macro pins take buffers of about 8 ps at FF
      set cell BUFx2_ASAP7_75t_L
      set count [expr {max(1, int(ceil($need / 8.0)))}]
      set cost [expr {35.0 * $count}]
    }
  }
  if {$count > 3} {
    error "$name falls [format %.1f $need] ps short of hold, more than three delay cells can give"
  }
  if {[dict exists $setup_slack $name] && [dict get $setup_slack $name] < $cost} {
    lappend barred $name
    continue
  }
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_finish -net_name hold_finish_net
  }
  incr padded
}
bar_hold_cells
puts [format "finish: %d ends short of %.1f ps of hold or beside one padded, %d barred by setup: %s" \
  $padded $finish_hold_target [llength $barred] [lrange $barred 0 9]]

# the new cells placed and their nets routed again
if {[llength $changed_nets] || $padded} {
  detailed_placement
  global_route -start_incremental
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 20 -verbose 0
  mend_routes
}

extract_parasitics -for_timing -ext_model_file $rules
foreach scene {slow fast shift_slow shift_fast} {
  puts [format "finish: scene %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

# fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies [ord::get_db_block]

# Markers that the router leaves beside the macros' pins clear once their nets are routed afresh, the rest
# staying as it is.
proc drc_nets {file} {
  set report [open $file]
  set text [read $report]
  close $report
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS}} {
      lappend nets [string map {\\ {}} $name]
    }
  }
  list [regexp -all -line {^\s*violation type} $text] [lsort -unique $nets]
}

set block [ord::get_db_block]
for {set pass 0} {1} {incr pass} {
  detailed_route -check_only -output_drc $::env(BUILD_DIR)/final_drc.rpt
  lassign [drc_nets $::env(BUILD_DIR)/final_drc.rpt] violations nets
  puts "finish: drc violations $violations on [llength $nets] nets, pass $pass"
  if {$violations == 0 || $pass == 3} break
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 20 -verbose 0
  mend_routes
}

set result [dict get {1 finish 2 final} $round]
write_db $::env(BUILD_DIR)/$result.odb
write_def $::env(BUILD_DIR)/$result.def
if {$round == 2} {
  write_verilog -remove_cells {FILLER*} $::env(BUILD_DIR)/final.v
}

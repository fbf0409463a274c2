source flow/settings.tcl
source flow/kit.tcl
source tools/layout_hooks.tcl

set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/route.odb

read_corners

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules

# the constraints after the wires, since the port budgets take the registers' mean clock arrival when read
read_modes
foreach scene {slow fast shift_slow shift_fast} {
  puts [format "eco: before, scene %s setup wns %.1f hold wns %.1f" $scene [sta::worst_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene]]
}

# the leaf balance on extracted wires, where the settings take it from the tree stage
if {$clock_balance_extracted} {
  source flow/clock_balance.tcl
  balance_extracted $clock_balance_window $rules
}

# Slew and capacitance first, then setup and hold, each round rerouted and extracted again. The clock trees stay.
allow_hold_cells
repair_on_routes $eco_setup_margin $eco_hold_margin $rules $eco_recover
bar_hold_cells

# the router's leftover markers
set markers [mend_routes]
puts "eco: $markers routing markers left"

# A buffer or inverter still over its slew or capacitance limit after the repair rounds, on its output or on a
# pin that it drives, takes a larger size of its own cell in place. The neighbours that legalization moves and
# the nets of every moved or resized cell are then routed again.
proc limit_drivers {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set drivers {}
  foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} continue
    if {[get_property $sta_pin direction] eq "output"} {
      lappend drivers [get_full_name [get_property $sta_pin instance]]
    } else {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $sta_pin] -filter "direction == output"] {
        lappend drivers [get_full_name [get_property $driver instance]]
      }
    }
  }
  foreach port $::constant_ports {
    lappend drivers {*}[constant_tree_drivers $port]
  }
  lsort -unique $drivers
}

# The sign-off's engine takes the slew of a driver whose input is constant at the driver's whole load, not at
# the effective one, so a BUFx2 on 118 um of the scan_mode tree read 336.6 ps there and 214.5 ps here
# (rebuffer9074/A, runs/release-1.0.rst), and an INVx1 on 26 fF read 341 ps there and 80 ps here
# (rebuffer350/Y, runs/release-third.rst). The buffers and inverters of those trees are therefore sized to the
# tighter figure, and each keeps its net's whole capacitance under 12 fF for each unit of its drive: at SS that
# INVx1 gave about 13 ps of transition a femtofarad, so 12 fF a unit stays near half the limit.
set constant_load_per_drive 12.0
proc drive_units {master} {
  if {![regexp {^(BUF|INV)x(p?)([0-9]+)} $master -> kind fraction units]} {
    error "eco: $master is no buffer or inverter"
  }
  expr {$fraction eq "p" ? "0.$units" : $units}
}
proc constant_tree_drivers {port} {
  set drivers {}
  set nets [list [get_nets -of_objects [get_ports $port]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_property $load instance]
      if {[regexp {^(BUF|INV)x} [get_property $cell ref_name]]} {
        lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
      if {$driver ne "" && [get_property $load slew_max] > $::constant_net_slew} {
        lappend drivers [get_full_name [get_property $driver instance]]
      }
    }
    if {$driver ne ""} {
      set cell [get_property $driver instance]
      set units [drive_units [get_property $cell ref_name]]
      if {[get_property $net capacitance] > $::constant_load_per_drive * $units} {
        lappend drivers [get_full_name $cell]
      }
    }
  }
  return $drivers
}
set larger {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set inverters {INVxp33 INVxp67 INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
set block [ord::get_db_block]

# The reset ports carry no timed path, so the repairs may take out their port buffers, where the sign-off wants
# a buffer between each port and its logic. Such a port gets one again, routed with the first round below.
set added {}
foreach port {core_rst_n cfg_rst_n} {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"]
  set logic 0
  foreach load $loads {
    if {![regexp {^BUFx} [get_property [get_property $load instance] ref_name]]} {
      set logic 1
    }
  }
  if {!$logic} continue
  set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads -buffer_name ${port}_buffer \
    -net_name ${port}_buffered]
  set_dont_touch $buffer
  lappend added [get_full_name $buffer]
  puts "eco: $port meets logic, ${port}_buffer inserted"
}

set resized {}
for {set round 0} {1} {incr round} {
  set drivers [limit_drivers]
  puts "eco: [llength $drivers] drivers over a slew or capacitance limit, round $round"
  if {![llength $drivers] && ![llength $added]} break
  if {$round == 6} {
    error "eco: drivers still over a limit after six rounds: $drivers"
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  set touched {}
  foreach name $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]

    # A driver that two larger sizes left over a limit has a wire too long for any size, so its farther half of
    # the loads gets a buffer of its own.
    dict incr resized $name
    if {[dict get $resized $name] > 2} {
      set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
      lassign [$inst getLocation] origin_x origin_y
      set ranked {}
      foreach load $loads {
        lassign [[$block findInst [get_full_name [get_property $load instance]]] getLocation] x y
        lappend ranked [list [expr {abs($x - $origin_x) + abs($y - $origin_y)}] $load]
      }
      set ranked [lsort -real -index 0 $ranked]
      set far [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $entry 1}]
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $far -buffer_name limit_split \
        -net_name limit_split_net]
      lappend added [get_full_name $buffer]
      dict set resized $name 0
      puts "eco: $name splits [llength $far] of [llength $loads] loads onto [get_full_name $buffer]"
      continue
    }
    if {![regexp {^((BUF|INV)x[0-9a-z]+)_ASAP7_75t_(\w+)$} $master -> size kind flavour]} {
      error "eco: $name ($master) is over a limit and is no buffer or inverter"
    }
    set sizes [expr {$kind eq "BUF" ? $larger : $inverters}]
    if {[lsearch -exact $sizes $size] < 0} {
      error "eco: $name ($master) has no place among the sizes $sizes"
    }
    set next [lindex $sizes [expr {[lsearch -exact $sizes $size] + 1}]]
    if {$next eq ""} {
      error "eco: $name ($master) is over a limit at its largest size"
    }
    $inst swapMaster [[ord::get_db] findMaster ${next}_ASAP7_75t_$flavour]
    puts "eco: $name $master -> ${next}_ASAP7_75t_$flavour"
  }
  detailed_placement
  global_route -start_incremental
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name ni $drivers && $name ni $added && [dict get $before $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 20 -verbose 0
  mend_routes
  extract_parasitics -for_timing -ext_model_file $rules
  set added {}
}

extract_parasitics -for_timing -ext_model_file $rules
foreach scene {slow fast shift_slow shift_fast} {
  puts [format "eco: after, scene %s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}

global_connect
check_supplies [ord::get_db_block]
write_db $::env(BUILD_DIR)/eco.odb
write_def $::env(BUILD_DIR)/eco.def

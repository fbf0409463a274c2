# Leaf balance of core_clk and cfg_clk on the extracted wires of the routed layout, for a distribution whose
# wide nets the placement estimate misprices (clock_balance_extracted in flow/settings.tcl). Each driver of
# register or macro clock pins (leaf buffers, gate copies, original clock gates, macro buffers) whose latest
# sink the clock reaches more than clock_balance_window ps ahead of the latest sink of all at the slow corner
# gets a BUFx2 ahead of it. Registers of the read lanes are left out, and those of cfg_clk are taken on cfg_clk,
# because core_clk reaches both through the test clock muxes as well.

proc extracted_sink_arrivals {} {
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
  if {![dict size $latest]} {
    error "clock balance: no register arrivals of core_clk or cfg_clk"
  }
  return $latest
}

# One round: returns the names of the delay buffers inserted.
proc balance_extracted_round {round window} {
  set latest [extracted_sink_arrivals]
  set insertion [tcl::mathfunc::max {*}[lmap entry [dict values $latest] {lindex $entry 0}]]
  set inserted {}
  dict for {name entry} $latest {
    lassign $entry late driver
    if {$late >= $insertion - $window} continue
    if {![regexp {_leaf_|gate_leaf|\.gate$|^macro_clock_buffer_|^clock_leaf_delay} $name]} {
      puts [format "clock balance: %s at %.1f ps is ahead but no leaf driver, left" $name $late]
      continue
    }
    set input [get_pins -of_objects $driver -filter "direction == input && is_clock == 1"]
    if {![llength $input]} {
      set input [get_pins -of_objects $driver -filter "direction == input"]
    }
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $input] \
      -buffer_name clock_balance_r${round}_[llength $inserted] -net_name clock_balance_r${round}_[llength $inserted]_clock]
    set_dont_touch $buffer
    lappend inserted [get_full_name $buffer]
    puts [format "clock balance: %s at %.1f ps, %.1f ps under the latest, delayed" $name $late [expr {$insertion - $late}]]
  }
  puts [format "clock balance: round %s, %d drivers delayed, latest sink %.1f ps" $round [llength $inserted] $insertion]
  return $inserted
}

# Legalizes the inserted buffers, routes their nets and those of every moved cell again, and extracts.
proc balance_reroute {before inserted rules} {
  set block [ord::get_db_block]
  detailed_placement
  global_route -start_incremental
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name ni $inserted && [dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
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
}

proc balance_extracted {window rules} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 2} {incr round} {
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [$inst getLocation]
    }
    set inserted [balance_extracted_round $round $window]
    if {![llength $inserted]} break
    balance_reroute $before $inserted $rules
  }
}

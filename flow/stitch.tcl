source flow/settings.tcl
source flow/kit.tcl

set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/place.odb
read_kit_libraries
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# port behind a net, through buffers and inverters only
proc port_behind {net} {
  for {set level 0} {$level < 32} {incr level} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return $port
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inputs [signal_inputs [$driver getInst]]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Clock domain of a clock net: the clock port at its root. Clock gates are followed through their clock pin.
# A test clock mux is the root of its tree, and its domain is named after its functional clock port.
proc clock_domain {net} {
  for {set level 0} {$level < 64} {incr level} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return $port
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
      continue
    }
    set ports {}
    foreach iterm $inputs {
      set port [port_behind [$iterm getNet]]
      if {$port ni {"" core_clk scan_mode}} {
        lappend ports $port
      }
    }
    if {[llength [lsort -unique $ports]] != 1} {
      error "clock root [$inst getName] has no single functional clock: $ports"
    }
    return [lindex $ports 0]
  }
  return ""
}

# domains of the registers in a net's fan-in cone
proc cone_domains {net} {
  global cone_memo register_domain
  if {[info exists cone_memo($net)]} {
    return $cone_memo($net)
  }
  set cone_memo($net) {}
  set driver [driver_of $net]
  if {$driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  if {[info exists register_domain($inst)]} {
    set domains [list $register_domain($inst)]
  } else {
    set domains {}
    foreach iterm [signal_inputs $inst] {
      lappend domains {*}[cone_domains [$iterm getNet]]
    }
    set domains [lsort -unique $domains]
  }
  set cone_memo($net) $domains
  return $domains
}

# whether a net reaches an output port through buffers and inverters
proc drives_output {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [llength [signal_inputs $inst]] != 1} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [drives_output [$output getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# greedy nearest neighbour, from a start point
proc nearest_neighbour_order {flops start} {
  set remaining {}
  foreach flop $flops {
    lappend remaining [list $flop {*}[location $flop]]
  }
  lassign $start x y
  set order {}
  while {[llength $remaining]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $remaining {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $remaining $best] flop x y
    lappend order $flop
    set remaining [lreplace $remaining $best $best]
  }
  return $order
}

# registers and their clock domains
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} continue
  if {[string match ICG* [$master getName]]} continue
  set clock ""
  foreach iterm [$inst getITerms] {
    if {[regexp {^([rw]?clk|CLK)$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set clock [$iterm getNet]
    }
  }
  if {$clock eq ""} {
    error "register [$inst getName] has no clock"
  }
  set domain [clock_domain $clock]
  if {$domain eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  set register_domain($inst) $domain
  if {[string match SDFH* [$master getName]]} {
    lappend scan_flops $inst
    lappend domain_flops($domain) $inst
  }
}

# Every scan enable, of flops and clock gates alike, must come from scan_en through buffers, or a shift would
# not reach every register.
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [port_behind $net] ne "scan_en"} {
    error "[$inst getName] has a scan enable that scan_en does not drive"
  }
}

# A flop whose data cone holds a register of another domain receives a crossing, as a synchronizer's first
# stage does. Such a flop must never end a chain, so that scan_out never reads a crossing directly. Output
# port registers never end a chain either, because the write lanes leave them no time for the extra load.
set receivers 0
set port_registers 0
foreach flop $scan_flops {
  set domains [cone_domains [[$flop findITerm D] getNet]]
  set receiver($flop) [expr {[llength [lsearch -all -inline -not -exact $domains $register_domain($flop)]] > 0}]
  set port_register($flop) [drives_output [[$flop findITerm QN] getNet] 3]
  set off_end($flop) [expr {$receiver($flop) || $port_register($flop)}]
  incr receivers $receiver($flop)
  incr port_registers $port_register($flop)
}
puts "stitch: [llength $scan_flops] scan flops, $receivers receive a crossing, $port_registers drive an output port"

# chains of each domain, in scan port order
set chain_plan {core_clk 11 cfg_clk 1 rx_clk0 2 rx_clk1 2}
foreach domain [array names domain_flops] {
  if {![dict exists $chain_plan $domain]} {
    error "[llength $domain_flops($domain)] scan flops on $domain, which has no chain"
  }
}

# Each domain is cut by x into slices of equal count, one a chain, and each chain runs by nearest neighbour
# from the flop nearest its scan_in pin.
set chains {}
dict for {domain count} $chain_plan {
  if {![info exists domain_flops($domain)]} {
    error "no scan flops on $domain"
  }
  set sorted {}
  foreach flop $domain_flops($domain) {
    lappend sorted [list $flop [lindex [location $flop] 0]]
  }
  set sorted [lsort -integer -index 1 $sorted]
  set total [llength $sorted]
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * $total / $count}]
    set last [expr {($slice + 1) * $total / $count - 1}]
    set flops {}
    foreach entry [lrange $sorted $first $last] {
      lappend flops [lindex $entry 0]
    }
    set index [llength $chains]
    set order [nearest_neighbour_order $flops [port_location "scan_in\[$index\]"]]

    # the last flop that may end a chain goes to the end
    set end [llength $order]
    while {$end > 0 && $off_end([lindex $order [expr {$end - 1}]])} {
      incr end -1
    }
    if {$end == 0} {
      error "no flop of chain $index on $domain may end it"
    }
    set tail [lindex $order [expr {$end - 1}]]
    set order [concat [lreplace $order [expr {$end - 1}] [expr {$end - 1}]] [list $tail]]

    lappend chains [list $domain $order]
  }
}

# SDFH has only an inverted output, and every stage inverts the shift data. A chain of odd length returns
# scan_in inverted at scan_out, and one of even length returns it true.
set list_file [open $::env(BUILD_DIR)/stitch_chains.txt w]
set link_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set isolated_link [expr {3 * [$block getDbUnitsPerMicron]}]
set isolated 0
set index 0
foreach chain $chains {
  lassign $chain domain order

  set in_port [$block findBTerm "scan_in\[$index\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $net
  }
  set wire 0
  set previous [port_location "scan_in\[$index\]"]
  set previous_flop ""
  set position 0
  foreach flop $order {
    set here [location $flop]
    set distance [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set wire [expr {$wire + $distance}]

    # A long link from an output port register gets a buffer beside the register, so that the port path sees
    # one small load and none of the wire.
    if {$previous_flop ne "" && $port_register($previous_flop) && $distance > $isolated_link} {
      set buffer [odb::dbInst_create $block $link_buffer "scan_isolation_${index}_$position"]
      $buffer setLocation {*}$previous
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_isolated_${index}_$position"]
      [$buffer findITerm Y] connect $net
      incr isolated
    }

    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set previous $here
    set previous_flop $flop
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_${index}_$position"]
      $output connect $net
    }
    puts $list_file "$index $position [$flop getName]"
    incr position
  }

  # The ports were tied low until now, through a port buffer. The tie is replaced by the chain's last output,
  # and the buffer stays to drive the pin.
  set out_name "scan_out\[$index\]"
  set load [$block findBTerm $out_name]
  set tie_net [$load getNet]
  for {set level 0} {$level < 8} {incr level} {
    set driver [driver_of $tie_net]
    if {$driver eq ""} {
      error "$out_name has no driver"
    }
    set inst [$driver getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} break
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      error "$out_name is driven by [$inst getName], which is no buffer"
    }
    set load [lindex $inputs 0]
    set tie_net [$load getNet]
  }
  if {![string match TIELO* [[$inst getMaster] getName]]} {
    error "no tie found behind $out_name"
  }
  $load disconnect
  $load connect $net
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $tie_net
  }
  set here [port_location $out_name]
  set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]

  set parity [expr {[llength $order] % 2 ? "inverted" : "true"}]
  set microns [expr {$wire / double([$block getDbUnitsPerMicron])}]
  puts [format "stitch: chain %2d %-8s %5d flops, scan_out %s, about %.0f um" $index $domain [llength $order] $parity $microns]
  incr index
}
close $list_file
puts "stitch: $isolated links from output port registers buffered"

# The links to the scan ports and the jumps between slices are long new wires, so they are buffered as
# placement buffered the rest.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
global_connect
check_supplies $block

write_db $::env(BUILD_DIR)/stitch.odb
write_verilog $::env(BUILD_DIR)/stitch.v
write_def $::env(BUILD_DIR)/stitch.def

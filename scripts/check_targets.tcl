set corner $::env(CORNER)
set label [dict get {slow SS fast FF} $corner]
set stage final
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set database $::env(BUILD_DIR)/$stage.odb

# the specification's limits, in ps and percent
set tree_skew_limit 80
set tree_insertion_limit 350
# the project's own aim for the insertion at SS, under the specification's limit; a miss is open where
# signoff/pending lists clock_insertion_aim
set tree_insertion_aim 320
set lane_skew_limit 40
set lane_insertion_limit 180
set lane_capture_flops 137
set offset_limit 100
set slvt_limit 28.0

# One corner per session, because with several corners loaded a forwarded clock's latency mixes them.
set_thread_count $::env(THREADS)
read_db $database
foreach lib [set ::env([string toupper $corner]_LIBS)] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage in {route final}} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set parasitics "extracted parasitics"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

set failures {}
set lines {}

proc judge {name passed figure} {
  global failures lines
  lappend lines [format "%-44s %-5s %s" $name [expr {$passed ? "pass" : "FAIL"}] $figure]
  if {!$passed} {
    lappend failures $name
  }
}

proc note {name figure} {
  global lines
  lappend lines [format "%-44s %-5s %s" $name "" $figure]
}

# early and late arrival at a pin from a clock's rising edge, as a rise (r) or a fall (f) there
proc arrival {pin clock transition} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set pattern "\\($clock \\^\\)\[^\n\]* $transition (-?\[0-9.\]+):(-?\[0-9.\]+)"
  if {![regexp $pattern $text -> early late]} {
    error "no arrival of $clock ($transition) at [get_full_name $pin]"
  }
  list $early $late
}

# rising clock arrival at each pin: {pin early late}
proc sink_arrivals {pins clock} {
  set found {}
  foreach pin $pins {
    lappend found [concat [list [get_full_name $pin]] [arrival $pin $clock r]]
  }
  if {![llength $found]} {
    error "no sinks of $clock"
  }
  return $found
}

# skew and insertion on the late arrivals, the early ones for the spread
proc spread {arrivals} {
  set by_late [lsort -real -index 2 $arrivals]
  set first [lindex $by_late 0]
  set last [lindex $by_late end]
  set earliest [lindex [lsort -real -index 1 $arrivals] 0 1]
  dict create count [llength $arrivals] skew [expr {[lindex $last 2] - [lindex $first 2]}] \
    insertion [lindex $last 2] least [lindex $first 2] earliest $earliest first [lindex $first 0] last [lindex $last 0]
}

# Sinks are taken by the clocks that reach them, because all_registers also follows the test clock muxes'
# inputs that case analysis blocks. The memory macros are no registers to the timer, so their clock pins are
# added by hand.
proc clock_sinks {clock} {
  set candidates {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_clock_gate]} {
      dict set candidates [get_full_name $pin] $pin
    }
  }
  foreach instance [get_cells *] {
    if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
      foreach pin [get_pins -of_objects $instance -filter "is_clock == 1"] {
        dict set candidates [get_full_name $pin] $pin
      }
    }
  }
  set pins {}
  foreach pin [dict values $candidates] {
    if {$clock in [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc clock_pins {instances} {
  set pins {}
  foreach instance $instances {
    set found [get_pins -of_objects $instance -filter "is_clock == 1"]
    if {[llength $found] != 1} {
      error "[get_full_name $instance] has [llength $found] clock pins"
    }
    lappend pins {*}$found
  }
  return $pins
}

proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args]
  if {![llength $paths]} {
    error "no $delay path $args"
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

# core_clk and cfg_clk, measured together
set tree {}
set macros 0
foreach clock {core_clk cfg_clk} {
  set pins [clock_sinks $clock]
  foreach pin $pins {
    set instance [get_property $pin instance]
    if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
      incr macros
    }
  }
  set arrivals [sink_arrivals $pins $clock]
  set figures [spread $arrivals]
  note "$clock sinks" [format "%d, late %.1f to %.1f ps, early from %.1f ps" [dict get $figures count] \
    [dict get $figures least] [dict get $figures insertion] [dict get $figures earliest]]
  set tree [concat $tree $arrivals]
}
set figures [spread $tree]
note "core_clk and cfg_clk sinks" "[dict get $figures count], of them $macros macro clock pins"
judge "core_clk and cfg_clk skew" [expr {[dict get $figures skew] <= $tree_skew_limit}] \
  [format "%.1f ps (limit %d), %s to %s" [dict get $figures skew] $tree_skew_limit [dict get $figures first] [dict get $figures last]]
judge "core_clk and cfg_clk insertion" [expr {[dict get $figures insertion] <= $tree_insertion_limit}] \
  [format "%.1f ps (limit %d) at %s" [dict get $figures insertion] $tree_insertion_limit [dict get $figures last]]
if {$corner eq "slow"} {
  judge "core_clk and cfg_clk insertion aim" [expr {[dict get $figures insertion] <= $tree_insertion_aim}] \
    [format "%.1f ps (aim %d)" [dict get $figures insertion] $tree_insertion_aim]
}

# read lanes: the flops whose D pin the lane's inputs reach first
set rows {}
foreach lane {0 1} {
  set clock rx_clk$lane
  set ports [get_ports "rx${lane}_valid rx${lane}_tag* rx${lane}_data*"]
  set flops {}
  foreach pin [get_fanout -from $ports -endpoints_only] {
    if {[get_property $pin is_port]} continue
    set instance [get_property $pin instance]
    if {[get_property $instance is_sequential] && [get_property [get_property $pin liberty_port] name] eq "D"} {
      dict set flops [get_full_name $instance] $instance
    }
  }
  if {[dict size $flops] != $lane_capture_flops} {
    error "lane $lane: [dict size $flops] capture flops found from [llength $ports] inputs, expected $lane_capture_flops"
  }
  set pins [clock_pins [dict values $flops]]
  set figures [spread [sink_arrivals $pins $clock]]
  judge "rx$lane capture skew" [expr {[dict get $figures skew] <= $lane_skew_limit}] \
    [format "%.1f ps (limit %d) over %d flops, %s to %s" [dict get $figures skew] $lane_skew_limit \
      [dict get $figures count] [dict get $figures first] [dict get $figures last]]
  judge "rx$lane capture insertion" [expr {[dict get $figures insertion] <= $lane_insertion_limit}] \
    [format "%.1f ps (limit %d) at %s" [dict get $figures insertion] $lane_insertion_limit [dict get $figures last]]
  set setup [worst_slack max -from $ports]
  set hold [worst_slack min -from $ports]
  note "rx$lane window slack" [format "setup %.1f ps, hold %.1f ps" $setup $hold]
  lappend rows [list rx$lane $label [dict size $flops] [dict get $figures skew] [dict get $figures insertion] {} $setup $hold]
}

# Write lanes. The forwarded clock rises half a period after the launching edge. Once the window's output delays
# are taken off, a pin's setup slack runs from its late data edge to the forwarded clock's early edge, and its
# hold slack from the forwarded clock's late edge to the next early data edge, derated, with common path credit
# and with the inter-clock uncertainty of the port constraints, as the sign-off's window check counts them. The
# window slacks for the table are read before that.
set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
foreach lane {0 1} {
  set ports [get_ports "tx${lane}_valid tx${lane}_tag* tx${lane}_data*"]
  set setup [worst_slack max -to $ports]
  set hold [worst_slack min -to $ports]
  note "tx$lane window slack" [format "setup %.1f ps, hold %.1f ps" $setup $hold]

  # the lane's output flops and the forwarded clock, for the table
  set flops {}
  foreach port $ports {
    set start [get_property [lindex [find_timing_paths -path_delay max -to $port] 0] startpoint]
    set instance [get_property $start instance]
    dict set flops [get_full_name $instance] $instance
  }
  set figures [spread [sink_arrivals [clock_pins [dict values $flops]] core_clk]]
  note "tx$lane output flops" [format "%d, skew %.1f ps, insertion %.1f ps" [dict get $figures count] \
    [dict get $figures skew] [dict get $figures insertion]]
  lassign [arrival [get_ports tx_fclk$lane] tx_fclk$lane r] clock_early clock_late
  set insertion [expr {$clock_late - $half_period}]
  note "tx$lane forwarded clock insertion" [format "%.1f ps late, %.1f ps early" $insertion [expr {$clock_early - $half_period}]]

  set_output_delay -clock tx_fclk$lane -max 0 $ports
  set_output_delay -clock tx_fclk$lane -min 0 $ports
  set offsets {}
  foreach port $ports {
    set name [get_full_name $port]
    lappend offsets [list $name [expr {$half_period - [worst_slack max -to $port]}]] \
      [list $name [expr {[worst_slack min -to $port] - $half_period}]]
  }
  set offsets [lsort -real -index 1 $offsets]
  lassign [lindex $offsets 0] low_pin low
  lassign [lindex $offsets end] high_pin high
  judge "tx$lane clock to data offset" [expr {abs($low) <= $offset_limit && abs($high) <= $offset_limit}] \
    [format "%+.1f ps at %s to %+.1f ps at %s (limit %d) over %d pins" $low $low_pin $high $high_pin \
      $offset_limit [llength $ports]]
  lappend rows [list tx$lane $label [dict get $figures count] [dict get $figures skew] $insertion [list $low $high] $setup $hold]
}

# Vt share over the standard cells with a function: fill, decap, taps, end caps and the macros are left out
set counted 0
set slvt 0
set left_out {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr left_out macros
  } elseif {$type eq "CORE_SPACER"} {
    dict incr left_out "fill and decap cells"
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr left_out taps
  } elseif {[string match ENDCAP* $type]} {
    dict incr left_out "end caps"
  } elseif {$type eq "CORE_ANTENNACELL"} {
    dict incr left_out "antenna cells"
  } else {
    incr counted
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
if {!$counted} {
  error "no standard cells counted"
}
set share [expr {100.0 * $slvt / $counted}]
judge "SLVT share" [expr {$share <= $slvt_limit}] [format "%.1f%% (limit %.0f%%), %d of %d cells" $share $slvt_limit $slvt $counted]
note "left out of the share" [join [lmap {kind count} $left_out {format "%d %s" $count $kind}] ", "]

# report of this corner
set source "$database of [clock format [file mtime $database] -format {%Y-%m-%d %H:%M:%S}]"
set report [open $::env(BUILD_DIR)/targets_$corner.rpt w]
puts $report "generated by scripts/check_targets.tcl"
puts $report "database $source, $label libraries, $parasitics"
puts $report "clock arrivals from each clock's source port, propagated, derates of the SDC included"
puts $report "skew and insertion from late arrivals, offsets paired as in the window checks with their uncertainty"
puts $report ""
foreach line $lines {
  puts $report $line
}
close $report
puts "check_targets $corner"
foreach line $lines {
  puts $line
}

# Lane rows of this corner, and the table of both. A corner measured on another database is not taken in.
set identity [list [file normalize $database] [file mtime $database] $parasitics]
set keep [open $::env(BUILD_DIR)/lanes_$corner.txt w]
puts $keep [list $identity $rows]
close $keep
set table {}
foreach other {slow fast} {
  set file $::env(BUILD_DIR)/lanes_$other.txt
  set taken {}
  if {[file exists $file]} {
    set channel [open $file]
    lassign [read $channel] found taken
    close $channel
    if {$found ne $identity} {
      set taken {}
    }
  }
  if {![llength $taken]} {
    foreach lane {rx0 rx1 tx0 tx1} {
      lappend taken [list $lane [dict get {slow SS fast FF} $other] {} {} {} {} {} {}]
    }
  }
  set table [concat $table $taken]
}

proc cell {value} {
  if {$value eq ""} {
    return "not measured"
  }
  if {[llength $value] == 2} {
    return [format "%+.1f to %+.1f" {*}$value]
  }
  format %.1f $value
}

set rst [open $::env(BUILD_DIR)/lane_timing.rst w]
puts $rst ".. generated by scripts/check_targets.tcl from $source, $parasitics"
puts $rst ""
puts $rst ".. list-table:: Lane timing"
puts $rst "   :header-rows: 1"
puts $rst ""
foreach heading {Lane Corner Flops "Skew (ps)" "Insertion (ps)" "Clock to data (ps)" "Setup slack (ps)" "Hold slack (ps)"} {
  puts $rst [expr {$heading eq "Lane" ? "   * - $heading" : "     - $heading"}]
}
foreach row [lsort -index 0 $table] {
  lassign $row lane name flops skew insertion offset setup hold
  puts $rst "   * - $lane"
  puts $rst "     - $name"
  puts $rst "     - [expr {$flops eq "" ? "not measured" : $flops}]"
  foreach value [list $skew $insertion] {
    puts $rst "     - [cell $value]"
  }
  puts $rst [expr {$offset eq "" ? "     -" : "     - [cell $offset]"}]
  foreach value [list $setup $hold] {
    puts $rst "     - [cell $value]"
  }
}
puts $rst ""
puts $rst "Flops are a read lane's capture flops and a write lane's output flops. Skew and insertion are those of"
puts $rst "the lane's clock at them, but a write lane's insertion is the forwarded clock's delay from the core_clk"
puts $rst "pin to its tx_fclk pin. Clock to data is the range of the data pins' offsets from the forwarded edge,"
puts $rst "the port constraints' uncertainty between core_clk and the forwarded clock included."
puts $rst "Slacks are the worst against the lane's window in the port constraints, with derates, uncertainty and"
puts $rst "common path credit."
close $rst

# a miss that signoff/pending lists under its key stands as an open item
set pending [open signoff/pending]
set listed [read $pending]
close $pending
foreach {name key} {"core_clk and cfg_clk insertion aim" clock_insertion_aim
                    "tx0 clock to data offset" tx_offsets "tx1 clock to data offset" tx_offsets} {
  if {$name in $failures && [regexp -line "^$key\\s" $listed]} {
    set failures [lsearch -all -inline -exact -not $failures $name]
    puts "targets: $name missed, open (signoff/pending $key)"
  }
}
if {[llength $failures]} {
  error "[llength $failures] targets missed at $label: [join $failures {, }]"
}

source flow/settings.tcl
source flow/kit.tcl

# a database name in the build folder, or a path
proc database {name} {
  if {[file isfile $name]} {
    return $name
  }
  set path $::env(BUILD_DIR)/$name.odb
  if {![file isfile $path]} {
    error "no database $name ($path)"
  }
  return $path
}
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set stage_path [database $::env(STAGE)]
set stage [file rootname [file tail $stage_path]]
set estimate [setting ESTIMATE placement]
if {$estimate ni {placement global_route}} {
  error "ESTIMATE is $estimate, not placement or global_route"
}
set remove_hold [setting REMOVE_HOLD 0]
set margin [expr {double([setting HOLD_MARGIN 0])}]
set final_path [setting FINAL ""]
if {$final_path ne ""} {
  set final_path [database $final_path]
}
set run ${stage}_$estimate
set_thread_count $::env(THREADS)

# Timing endpoints at the end of a hold buffer's chain: register and macro inputs and output ports, through
# any logic that the chain feeds, since a hold buffer may stand ahead of a gate. A cone of more than
# cone_limit cells is given up and counted apart.
set cone_limit 2000
proc chain_ends {buffer} {
  set pending [list $buffer]
  set seen {}
  set ends {}
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $inst]} continue
    dict set seen $inst 1
    if {[dict size $seen] > $::cone_limit} {
      return wide
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach bterm [[$output getNet] getBTerms] {
        lappend ends [$bterm getName]
      }
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          if {![$iterm isClocked]} {
            lappend ends "[string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]"
          }
        } else {
          lappend pending $load
        }
      }
    }
  }
  if {![llength $ends]} {
    error "hold buffer [$buffer getName] reaches no timing endpoint"
  }
  lsort -unique $ends
}

# hold buffers of the later layout, each with the pins that its chain ends on
set chains {}
if {$final_path ne ""} {
  read_db $final_path
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      dict set chains [$inst getName] [chain_ends $inst]
    }
  }
  if {![dict size $chains]} {
    error "no hold buffers in $final_path"
  }
  puts "hold_causes: [dict size $chains] hold buffers in $final_path"
  ord::clear
}

read_db $stage_path
read_corners
set block [ord::get_db_block]

# remove_buffers with no names would take out every buffer of the design
set removed 0
if {$remove_hold} {
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  set removed [llength $names]
  puts "hold_causes: $removed hold buffers removed"
}

read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$estimate eq "placement"} {
  estimate_parasitics -placement
} else {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  global_route
  estimate_parasitics -global_routing
}

# Input delays as the tool holds them, per port: clock, early delay and reference pin. A port's launch is the
# reference pin's early arrival, or the ideal edge where there is none.
proc input_delays {mode} {
  set file $::env(BUILD_DIR)/hold_causes_$::run.$mode.sdc
  write_sdc -mode $mode $file
  set input [open $file]
  set delays {}
  while {[gets $input line] >= 0} {
    if {![string match set_input_delay* $line]} continue
    if {[string first " -max" $line] >= 0} continue
    if {![regexp {^set_input_delay ([-0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] (.*)\[get_ports \{([^\}]+)\}\]$} \
        $line -> delay clock options ports]} {
      error "unparsed input delay in mode $mode: $line"
    }
    set reference ""
    if {[string first -reference_pin $options] >= 0 \
        && ![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference]} {
      error "unparsed reference pin in mode $mode: $line"
    }
    foreach port [split $ports] {
      dict set delays $port [list $clock $delay $reference]
    }
  }
  close $input
  file delete $file
  if {![dict size $delays]} {
    error "no input delays written for mode $mode"
  }
  return $delays
}
proc reference_arrival {scene clock pin} {
  if {$pin eq ""} {
    return 0.0
  }
  with_output_to_variable text {report_arrival -scene $scene [get_pins $pin]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
    error "no early arrival of $clock at reference pin $pin in scene $scene"
  }
  return $early
}

proc instance_of {pin_name} {
  regsub {/[^/]+$} $pin_name {} inst
  return $inst
}
proc is_macro {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  [$inst getMaster] isBlock
}
proc master_of {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  [$inst getMaster] getName
}

# The worst path of each endpoint, split into its parts (ps): skew is the capture clock's arrival less the
# launch's, net of the CRPR credit, and data is the data path with any input delay.
proc worst_paths {mode scene paths delays} {
  set references {}
  set found {}
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set slack [expr {[$path slack] * 1e12}]
    set role [$path check_role]
    if {$role ni {hold "output hold"}} {
      error "path to $endpoint in $scene ends at a $role check"
    }
    set arrival [expr {[$path data_arrival_time] * 1e12}]
    set required [expr {[$path data_required_time] * 1e12}]
    set capture_edge [expr {[$path target_clk_time] * 1e12}]
    set capture [expr {[$path target_clk_delay] * 1e12}]
    set hold [expr {[$path margin] * 1e12}]
    set crpr [expr {[$path crpr] * 1e12}]
    set uncertainty [expr {$required - $capture_edge - $capture - $crpr - $hold}]
    if {abs($arrival - $required - $slack) > 0.01} {
      error "slack of $endpoint in $scene is not arrival less required"
    }
    if {[$path source_clk] eq "NULL"} {
      error "path to $endpoint in $scene has no launch clock"
    }
    set period [expr {[[$path source_clk] period] * 1e12}]
    set external 0.0
    set launch_pins {}
    if {[string first / $start] < 0} {
      if {![dict exists $delays $start]} {
        error "input $start has no early input delay in mode $mode"
      }
      lassign [dict get $delays $start] clock external reference
      if {![dict exists $references $clock,$reference]} {
        dict set references $clock,$reference [reference_arrival $scene $clock $reference]
      }
      set launch [dict get $references $clock,$reference]
    } else {
      # clock side of the launch, from the register's clock pin back to the clock's pin
      set pins [lmap pin [[$path path] pins] {get_full_name $pin}]
      set index [lsearch -exact $pins $start]
      if {$index < 0 || $index + 2 >= [llength $pins]} {
        error "no launch clock path behind $start in $scene"
      }
      set launch_pins [lrange $pins [expr {$index + 1}] end]
      if {$role eq "hold"} {
        set launch [expr {[$path clk_skew] * 1e12 + $capture + $uncertainty + $crpr}]
      } else {
        set launch [reference_arrival $scene [get_name [get_property $path startpoint_clock]] [lindex $launch_pins 0]]
      }
    }
    # The launch edge is the last one of its clock that leaves the data path positive, since no early path
    # here takes a whole period.
    set launch_edge [expr {$period * floor(($arrival - $launch - $external) / $period)}]
    if {$launch_edge < 0} {
      error "$start reaches $endpoint ahead of its launch in $scene"
    }
    set capture_pins {}
    if {$role eq "hold"} {
      set capture_pins [lmap pin [[$path target_clk_path] pins] {get_full_name $pin}]
      if {[llength $capture_pins] < 2} {
        error "no capture clock path to $endpoint in $scene"
      }
    }
    set record [dict create start $start slack $slack uncertainty $uncertainty hold $hold \
      skew [expr {$capture_edge + $capture + $crpr - $launch_edge - $launch}] \
      data [expr {$arrival - $launch_edge - $launch}] launch_pins $launch_pins capture_pins $capture_pins]
    if {[dict exists $found $endpoint] && [dict get $found $endpoint slack] <= $slack} continue
    dict set found $endpoint $record
  }
  return $found
}

# every endpoint under the margin, with its worst path as timed
set modes {func fast shift shift_fast}
set records {}
foreach {mode scene} $modes {
  dict set delays $mode [input_delays $mode]
  set paths [find_timing_paths -path_delay min -scenes $scene -slack_max $margin -group_path_count 10000000 \
    -endpoint_path_count 1]
  set found {}
  dict for {endpoint record} [worst_paths $mode $scene $paths [dict get $delays $mode]] {
    if {[dict get $record slack] < $margin} {
      dict set record shortfall [expr {$margin - [dict get $record slack]}]
      dict set found $endpoint $record
    }
  }
  dict set records $mode $found
  puts [format "hold_causes: %s, %d endpoints under %.1f ps" $mode [dict size $found] $margin]
}

# the tool's own hold violators at each scene, which must be the endpoints found
proc tool_violators {scene} {
  set file $::env(BUILD_DIR)/hold_causes_$::run.$scene.txt
  report_check_types -min_delay -violators -scenes $scene -format end -digits 3 -no_line_splits > $file
  set input [open $file]
  set violators {}
  set groups 0
  while {[gets $input line] >= 0} {
    if {[regexp {^(\S+) \([^)]*\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
      if {[dict exists $violators $pin]} {
        set slack [expr {min($slack, [dict get $violators $pin])}]
      }
      dict set violators $pin $slack
    } elseif {[regexp {^min_delay/hold group \S+$} $line]} {
      incr groups
    } elseif {![regexp {^\s*$|^\s+Required\s+Actual$|^Endpoint\s+Delay\s+Delay\s+Slack$|^-+$} $line]} {
      error "unparsed line in the hold violators of $scene: $line"
    }
  }
  close $input
  file delete $file
  if {[dict size $violators] && !$groups} {
    error "hold violators of $scene without their group section"
  }
  return $violators
}
foreach {mode scene} $modes {
  set violators [tool_violators $scene]
  set ours [dict get $records $mode]
  foreach pin [dict keys $violators] {
    if {[dict get $violators $pin] < $margin && ![dict exists $ours $pin]} {
      error "$pin violates hold in $scene but was not found"
    }
  }
  set under_zero 0
  dict for {pin record} $ours {
    if {[dict get $record slack] < 0} {
      incr under_zero
      if {![dict exists $violators $pin]} {
        error "$pin was found in $mode but the tool reports no hold violation there"
      }
    }
  }
  if {$under_zero != [dict size $violators]} {
    error "$mode: [dict size $violators] violators reported, $under_zero found"
  }
  dict set tool_counts $mode [dict size $violators]
}

# Once more without derates, so that each endpoint's derate share is its slack without them less its slack
# with them. The parts come from this worst path.
foreach {mode scene} $modes {
  set_mode $mode
  sta::unset_timing_derate
}
set_mode func
foreach {mode scene} $modes {
  set ends [dict keys [dict get $records $mode]]
  if {![llength $ends]} continue
  set objects [lmap pin $ends {expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}}]
  set paths [find_timing_paths -path_delay min -scenes $scene -to $objects -group_path_count 10000000 \
    -endpoint_path_count 1]
  set nominal [worst_paths $mode $scene $paths [dict get $delays $mode]]
  foreach endpoint $ends {
    if {![dict exists $nominal $endpoint]} {
      error "$endpoint in $scene has no path without derates"
    }
    set record [dict get $records $mode $endpoint]
    set parts [dict get $nominal $endpoint]
    foreach part {skew data uncertainty hold} {
      dict set record $part [dict get $parts $part]
    }
    dict set record derate [expr {[dict get $parts slack] - [dict get $record slack]}]
    dict set record clock_pins [list [dict get $parts launch_pins] [dict get $parts capture_pins]]
    dict set records $mode $endpoint $record
  }
}

# Each endpoint takes the first class that fits, in this order. From the clock arrival on, a class fits where
# its part of the requirement alone covers the shortfall.
set classes {
  {port scan "port budget: scan_in and scan_en"}
  {port functional "port budget: functional inputs"}
  {port output "port budget: outputs"}
  {scan same_both "scan input: same leaf driver, misses in both modes"}
  {scan same_one "scan input: same leaf driver, misses in this mode only"}
  {scan different_both "scan input: different leaf drivers, misses in both modes"}
  {scan different_one "scan input: different leaf drivers, misses in this mode only"}
  {macro pin "macro: macro input pin"}
  {macro clock "macro: path from a macro clock pin"}
  {clock gate "clock arrival: capture behind a clock gate, launch behind a leaf buffer"}
  {clock branch "clock arrival: different taps or branches"}
  {clock other "clock arrival: other"}
  {derate all "derate"}
  {uncertainty all "uncertainty"}
  {data all "short data path"}
}
proc leaf_driver {clock_pins} {
  instance_of [lindex $clock_pins 1]
}
proc classify {mode endpoint record other} {
  dict with record {}
  if {[string first / $start] < 0} {
    return [list port [expr {[regexp {^scan_(in|en)} $start] ? "scan" : "functional"}]]
  }
  if {[string first / $endpoint] < 0} {
    return {port output}
  }
  if {[regexp {/SI$} $endpoint]} {
    set same [expr {[leaf_driver $launch_pins] eq [leaf_driver $capture_pins] ? "same" : "different"}]
    return [list scan ${same}_[expr {[dict exists $other $endpoint] ? "both" : "one"}]]
  }
  if {[is_macro [instance_of $endpoint]]} {
    return {macro pin}
  }
  if {[is_macro [instance_of $start]]} {
    return {macro clock}
  }
  if {$skew >= $shortfall} {
    lassign $clock_pins launch_pins capture_pins
    set leaf [leaf_driver $capture_pins]
    set launch_leaf [leaf_driver $launch_pins]
    if {[string match ICG* [master_of $leaf]] && ![string match ICG* [master_of $launch_leaf]]} {
      return {clock gate}
    }
    foreach pin [concat $capture_pins $launch_pins] {
      if {($pin in $capture_pins) == ($pin in $launch_pins) || ![string match */Y $pin]} continue
      set inst [instance_of $pin]
      if {$inst ne $leaf && $inst ne $launch_leaf && [regexp {_top_|^clkbuf} $inst]} {
        return {clock branch}
      }
    }
    return {clock other}
  }
  if {$derate >= $shortfall} {
    return {derate all}
  }
  if {$uncertainty >= $shortfall} {
    return {uncertainty all}
  }
  return {data all}
}

set classified {}
foreach {mode scene} $modes {
  set other [dict get $records [expr {$mode eq "func" ? "shift" : "func"}]]
  dict for {endpoint record} [dict get $records $mode] {
    set key [classify $mode $endpoint $record $other]
    if {[lsearch -exact [lmap entry $classes {lrange $entry 0 1}] $key] < 0} {
      error "$endpoint in $mode has no class"
    }
    dict set classified $mode $endpoint $key
  }
  if {[dict size [dict get $classified $mode]] != [dict size [dict get $records $mode]]} {
    error "$mode: [dict size [dict get $records $mode]] endpoints,\
      [dict size [dict get $classified $mode]] classified"
  }
}

# hold buffers of the later layout by the class of the endpoints that their chains end on, the first class in
# the order where the ends fall into several
set order [lmap entry $classes {lrange $entry 0 1}]
set buffers {}
set either {}
set si_only {}
set wide 0
dict for {buffer ends} $chains {
  if {$ends eq "wide"} {
    incr wide
    continue
  }
  foreach {mode scene} $modes {
    set best ""
    foreach pin $ends {
      if {![dict exists $classified $mode $pin]} continue
      set rank [lsearch -exact $order [dict get $classified $mode $pin]]
      if {$best eq "" || $rank < $best} {
        set best $rank
      }
    }
    dict incr buffers [list $mode [expr {$best eq "" ? "meet" : [lindex $order $best]}]]
  }
  foreach pin $ends {
    if {[dict exists $classified func $pin] || [dict exists $classified shift $pin]} {
      dict set either $buffer 1
      break
    }
  }
  if {[llength [lsearch -all -inline -not -regexp $ends {/SI$}]] == 0} {
    dict set si_only $buffer $ends
  }
}

# report
set report [open $::env(BUILD_DIR)/hold_causes_$run.rpt w]
puts $report [format "hold causes at %s (%s), %s estimate, fast corner, margin %.1f ps" $stage $stage_path \
  $estimate $margin]
if {$remove_hold} {
  puts $report "hold buffers removed first: $removed"
}
if {$final_path ne ""} {
  puts $report "hold buffers counted in $final_path: [dict size $chains]"
}
puts $report "Parts of each endpoint's worst path without derates, means in ps: skew is the capture clock's arrival"
puts $report "less the launch's, net of any CRPR credit; hold is the library's hold time or the output delay; data is"
puts $report "the data path with any input delay. Derate is the endpoint's slack without derates less its slack with"
puts $report "them. The shortfall, margin less slack, is skew + derate + uncertainty + hold - data + margin."
set columns {skew derate uncertainty hold data}
foreach {mode scene} $modes {
  puts $report ""
  puts $report "mode $mode, scene $scene"
  set header [format "%-72s %9s %9s %7s %7s %7s %6s %6s %7s" class endpoints shortfall worst skew derate uncert hold \
    data]
  if {$final_path ne ""} {
    append header [format " %8s" buffers]
  }
  puts $report $header
  set total 0
  set total_shortfall 0.0
  set total_buffers 0
  set worst_of {}
  foreach entry $classes {
    lassign $entry class sub label
    set members {}
    dict for {endpoint key} [dict get $classified $mode] {
      if {$key eq [list $class $sub]} {
        lappend members $endpoint
      }
    }
    set count [llength $members]
    set sums {shortfall 0.0}
    foreach part $columns {
      dict set sums $part 0.0
    }
    set worst 0.0
    set worst_endpoint ""
    foreach endpoint $members {
      set record [dict get $records $mode $endpoint]
      foreach part [dict keys $sums] {
        dict set sums $part [expr {[dict get $sums $part] + [dict get $record $part]}]
      }
      if {[dict get $record shortfall] > $worst} {
        set worst [dict get $record shortfall]
        set worst_endpoint $endpoint
      }
    }
    set line [format "%-72s %9d %9.1f %7.1f" $label $count [dict get $sums shortfall] $worst]
    foreach part $columns width {7 7 6 6 7} {
      set mean [expr {$count ? [format %.1f [expr {[dict get $sums $part] / $count}]] : "-"}]
      append line [format " %${width}s" $mean]
    }
    if {$final_path ne ""} {
      set key [list $mode [list $class $sub]]
      set held [expr {[dict exists $buffers $key] ? [dict get $buffers $key] : 0}]
      append line [format " %8d" $held]
      incr total_buffers $held
    }
    puts $report $line
    incr total $count
    set total_shortfall [expr {$total_shortfall + [dict get $sums shortfall]}]
    if {$worst_endpoint ne ""} {
      lappend worst_of [list $label $worst_endpoint [dict get $records $mode $worst_endpoint start] $worst]
    }
  }
  set line [format "%-72s %9d %9.1f" total $total $total_shortfall]
  if {$final_path ne ""} {
    append line [format " %51d" $total_buffers]
  }
  puts $report $line
  if {$final_path ne ""} {
    set meet [expr {[dict exists $buffers [list $mode meet]] ? [dict get $buffers [list $mode meet]] : 0}]
    puts $report [format "%-72s %71d" "hold buffers whose endpoints all meet here" $meet]
    puts $report [format "%-72s %71d" "hold buffers ahead of a cone of more than $cone_limit cells" $wide]
    if {$total_buffers + $meet + $wide != [dict size $chains]} {
      error "$mode: [expr {$total_buffers + $meet + $wide}] hold buffers counted of [dict size $chains]"
    }
  }
  set reported [dict get $tool_counts $mode]
  if {$margin == 0 && $total != $reported} {
    error "$mode: $total endpoints in the table, $reported reported by the tool"
  }
  puts $report "hold violators that the tool reports in $scene: $reported; endpoints in the table: $total"
  puts $report "worst endpoint of each class:"
  foreach entry $worst_of {
    lassign $entry label endpoint start worst
    puts $report [format "  %-72s %7.1f  %s from %s" $label $worst $endpoint $start]
  }
}

# scan inputs in func, and whether shift asks as much of them
puts $report ""
set func_si {}
dict for {endpoint key} [dict get $classified func] {
  if {[lindex $key 0] eq "scan"} {
    lappend func_si $endpoint
  }
}
set shift_as_much {}
foreach endpoint $func_si {
  if {[dict exists $records shift $endpoint]
      && [dict get $records shift $endpoint shortfall] >= [dict get $records func $endpoint shortfall]} {
    lappend shift_as_much $endpoint
  }
}
puts $report "func: [llength $func_si] scan input endpoints miss, [llength $shift_as_much] of them miss in shift by as\
  much or more"
if {$final_path ne ""} {
  puts $report "hold buffers in front of endpoints that miss in either mode: [dict size $either] of\
    [dict size $chains]"
  set serving 0
  set served {}
  set kept 0
  dict for {buffer ends} $si_only {
    set misses {}
    set shift_short 0
    foreach pin $ends {
      if {![dict exists $classified func $pin]} continue
      lappend misses $pin
      if {$pin ni $shift_as_much} {
        set shift_short 1
      }
    }
    if {![llength $misses]} continue
    incr serving
    lappend served {*}$misses
    if {!$shift_short} {
      incr kept
    }
  }
  set served [lsort -unique $served]
  set served_shift 0
  foreach pin $served {
    if {$pin in $shift_as_much} {
      incr served_shift
    }
  }
  puts $report "func: $serving hold buffers serve scan inputs alone ([dict size $si_only] in all), in front of\
    [llength $served] scan inputs that miss in func, $served_shift of which miss in shift by as much or more"
  puts $report "func: $kept of those buffers serve only such scan inputs, so an exception on the scan inputs in func\
    alone would not remove them"
}
close $report

set report [open $::env(BUILD_DIR)/hold_causes_$run.rpt]
puts [read $report]
close $report

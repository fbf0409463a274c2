set step $::env(STEP)
set corner $::env(CORNER)
set check $::env(CHECK_DIR)
set views $::env(BUILD_DIR)/handoff
file mkdir $check
set_thread_count $::env(THREADS)

# rising-edge clock arrival at a pin: {early late}
proc arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\)\[^\n\]* r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

# setup and hold slack at a port, INF where nothing times it
proc port_slack {port} {
  list [get_property $port slack_max] [get_property $port slack_min]
}

proc signal_ports {} {
  concat [get_ports -filter "direction == input" *] [get_ports -filter "direction == output" *]
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

if {$step eq "flat"} {
  read_db $::env(BUILD_DIR)/final.odb
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  set ::handoff_views 1
  read_sdc $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

  # The port budgets count from one register's clock pin per clock, chosen when the constraints were read. The
  # constraints are written back to find it, because asking again now would choose on derated arrivals.
  write_sdc $check/flat_$corner.sdc
  set text [read [set file [open $check/flat_$corner.sdc]]]
  close $file
  set references {}
  foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin 1
  }
  if {![dict size $references]} {
    error "no port budget with a reference pin in the constraints"
  }

  set lines [list "corner $corner"]
  dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
      error "port budgets of $clock count from [dict size $pins] pins: [dict keys $pins]"
    }
    set pin [lindex [dict keys $pins] 0]
    lassign [arrival [get_pins $pin] $clock] early late
    lappend lines [format "budget %s %.3f %.3f %s" $clock $early $late $pin]
  }

  # the flow's figures, with the credit for the clock path that a register shares with the budget's reference
  set skipped [clock_ports]
  set ports {}
  foreach port [signal_ports] {
    set name [get_full_name $port]
    if {$name ni $skipped} {
      lappend ports $port
      set shared($name) [port_slack $port]
    }
  }

  # A Liberty model shares no clock path with the block's registers, so the comparison is made without the credit.
  # Each check also notes whether a macro lies on its worst path, and whether a delay bound that leaves out clock
  # latency sets it, which a model with the clock tree inside its arcs cannot follow.
  set ::sta_crpr_enabled 0
  foreach port $ports {
    set name [get_full_name $port]
    set views_used cells
    set kinds {}
    foreach delay {max min} {
      if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $delay]
      } else {
        set ends [find_timing_paths -to $port -path_delay $delay]
      }
      set kind none
      foreach end [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : 1}}}} $ends] {
        foreach pin [[$end path] pins] {
          if {[get_property [$pin instance] is_macro]} {
            set views_used macro
          }
        }
        if {$kind ne "none"} continue
        set kind clock
        if {[$end is_path_delay]} {
          set kind bound
          if {[$end target_clk] ne "NULL" && [$end target_clk_delay] == 0} {
            set kind nolatency
          }
        }
      }
      lappend kinds $kind
    }
    lappend lines [concat port $name [get_property $port direction] [port_slack $port] $shared($name) $views_used $kinds]
  }
  foreach name $skipped {
    lappend lines "clock $name"
  }
  set file [open $check/flat_$corner.txt w]
  puts $file [join $lines "\n"]
  close $file
} elseif {$step eq "top"} {
  # the block's Liberty model, every port wired straight to a top port of the same name
  set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$views/mcfe_$corner.lib"}]
  set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : $corner}]
  read_liberty $model

  set text [read [set file [open $views/mcfe.v]]]
  close $file
  set declarations {}
  set names {}
  foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
    lappend declarations "  $direction [string trim $range] $name;"
    lappend names $name
  }
  if {![llength $names]} {
    error "no port declarations in $views/mcfe.v"
  }
  set connections [lmap name $names {string cat "." $name "(" $name ")"}]
  set file [open $check/top_$label.v w]
  puts $file "module mcfe_top ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  mcfe block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $check/top_$label.v
  link_design mcfe_top

  # the budgets' reference, as the flat session measured it
  set budgets {}
  set file [open $check/flat_$corner.txt]
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "budget"} {
      lassign $line - clock early late
      dict set budgets $clock [list $early $late]
    }
  }
  close $file
  if {![dict size $budgets]} {
    error "no budget reference in $check/flat_$corner.txt"
  }

  # The block's own constraint files, in the order of its SDC, less the derates, which the model holds already.
  set constraints [file dirname $::env(SDC_FUNC)]
  set ::handoff_views 1
  set sources {}
  set file [open $::env(SDC_FUNC)]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "set constraints *" $line]} continue
    if {![regexp {^source (\S+)$} $line -> path]} {
      error "line of $::env(SDC_FUNC) not understood: $line"
    }
    lappend sources [subst -nocommands $path]
  }
  close $file

  # The budgets count from a register inside the block, which the top lacks. at_mean_arrival marks them, and the
  # delay is then moved by that register's early or late latency, so that exceptions naming the clock still apply.
  proc at_mean_arrival {clock} {
    list -clock $clock -budget_reference $clock
  }

  proc budget_delay {command direction arguments} {
    set at [lsearch -exact $arguments -budget_reference]
    if {$at < 0} {
      return [$command {*}$arguments]
    }
    set clock [lindex $arguments $at+1]
    set arguments [lreplace $arguments $at $at+1]
    lassign [dict get $::budgets $clock] early late
    set bound [lsearch -regexp $arguments {^-(max|min)$}]
    set value [lindex $arguments $bound+1]
    if {$bound < 0 || ![string is double -strict $value] || [lsearch -regexp [lreplace $arguments $bound $bound] {^-(max|min)$}] >= 0} {
      error "budget not understood: $command $arguments"
    }
    set late_bound [expr {[lindex $arguments $bound] eq "-max"}]
    if {$direction eq "input"} {
      set value [expr {$value + ($late_bound ? $late : $early)}]
    } else {
      set value [expr {$value - ($late_bound ? $early : $late)}]
    }
    $command {*}[lreplace $arguments $bound+1 $bound+1 $value]
  }

  rename set_input_delay set_block_input_delay
  rename set_output_delay set_block_output_delay
  proc set_input_delay {args} {
    budget_delay set_block_input_delay input $args
  }
  proc set_output_delay {args} {
    budget_delay set_block_output_delay output $args
  }

  # the budget helper, the one file from outside the constraints, gives way to at_mean_arrival above
  foreach path $sources {
    if {[file dirname [file dirname $path]] ne $constraints && [file dirname $path] ne $constraints} continue
    if {[file tail $path] eq "derates.sdc"} continue
    source $path
  }
  set_propagated_clock [all_clocks]

  set lines [list "corner $corner" "model $model"]
  foreach pin [get_pins block/*] {
    lappend lines "pin [string range [get_full_name $pin] 6 end]"
  }
  set skipped [clock_ports]
  foreach port [signal_ports] {
    set name [get_full_name $port]
    if {$name ni $skipped} {
      lappend lines [concat port $name [get_property $port direction] [port_slack $port]]
    }
  }
  foreach name $skipped {
    lappend lines "clock $name"
  }
  set file [open $check/top_$label.txt w]
  puts $file [join $lines "\n"]
  close $file
} else {
  error "STEP must be flat or top, not $step"
}

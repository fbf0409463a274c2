# Cells added between the synthesized netlist and a layout stage, by kind and by the mode and corner that
# caused them. Hold buffers are put to the mode of the pin that they feed in the end (a scan input is shift,
# anything else func) and to the fast corner; setup repair to func at the slow corner, since shift's 5 ns leave
# its setup no misses; port buffers and the clock distribution to both modes.
source flow/settings.tcl
source flow/kit.tcl

set stage $::env(STAGE)
set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/$stage.odb
set block [ord::get_db_block]

# the synthesized cells, by name
set synthesized {}
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*[A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\s+\\?(\S+)} $line -> name]} {
    dict set synthesized $name 1
  }
}
close $netlist
if {![dict size $synthesized]} {
  error "no cells found in $::env(SYNTH_NETLIST)"
}

# the pin at the end of a chain of buffers
proc chain_end {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      return ""
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {![llength $loads]} {
      return "port"
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {![regexp {^(hold|BUF)} [$next getName]] && ![regexp {^BUFx|^HB} [[$next getMaster] getName]]} {
      return [[$load getMTerm] getName]
    }
    set inst $next
  }
  return ""
}

# The driver at the head of a chain of added buffers and inverters: an input port, a macro output, a register
# or other logic.
proc chain_head {inst synthesized} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return logic
    }
    set net [$input getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] ? "input port" : "logic"}]
    }
    set master [$driver getMaster]
    if {[$master isBlock]} {
      return "macro output"
    }
    set name [string map {\\ {}} [$driver getName]]
    if {[dict exists $synthesized $name] || ![regexp {^(BUF|INV)x} [$master getName]]} {
      if {[$master isSequential]} {
        return register
      }
      return [expr {[regexp {^(input)[0-9]+$} $name] ? "input port" : "logic"}]
    }
    set inst $driver
  }
  return logic
}

# the span in um of the net that a cell drives, half the perimeter of its pins' box
proc net_span {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set box [[$iterm getNet] getTermBBox]
    return [expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  return 0
}

set kinds {
  {clock "clock distribution: tree buffers, gate copies, macro and capture drivers, delay cells"}
  {port "port buffers"}
  {setup "setup repair: buffers, splits and clones"}
  {design "slew, capacitance and fanout repair"}
  {hold "hold repair"}
  {physical "taps and end caps"}
  {other "other added cells"}
}
set counts {}
set heads {}
set causes {}
set unknown {}
set total 0
set kept 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^(FILLER|DECAP)} $master]} {
    dict incr counts fill
    continue
  }
  incr total
  if {[dict exists $synthesized $name]} {
    incr kept
    continue
  }
  set kind other
  set cause ""
  if {[regexp {^TAPCELL} $master]} {
    set kind physical
  } elseif {[regexp {^(core_clk_|cfg_clk_|macro_clock_buffer|rx[01]_capture|clkbuf|clkload|cfg_clock_delay|tx[01]_fclk|clock_leaf_delay|clock_balance_)} $name]
            || [string match ICG* $master]} {
    set kind clock
    set cause "func and shift, SS and FF"
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set kind port
    set cause "func and shift, SS and FF"
  } elseif {[regexp {^(hold|hold_finish|capture_hold)[0-9]*$} $name]} {
    set kind hold
    set cause [expr {[chain_end $inst] eq "SI" ? "shift, FF" : "func, FF"}]
  } elseif {[regexp {^(rebuffer|split|clone|gate_clone)[0-9]+} $name]} {
    set kind setup
    set cause "func, SS"
  } elseif {[regexp {^(wire|max_length|load_slew|fanout|buffer|remap)[0-9]+} $name]} {
    set kind design
    set cause "func and shift, SS"
  } else {
    dict incr unknown [regsub -all {[0-9]+} $name N]
  }
  dict incr counts $kind
  if {$kind in {setup design}} {
    set span [net_span $inst]
    dict incr heads [list [chain_head $inst $synthesized] [expr {$span >= 50 ? "net of 50 um or more" : "shorter net"}]]
  }
  if {$cause ne ""} {
    dict incr causes [list $kind $cause]
  }
}

set added [expr {$total - $kept}]
set report [open $::env(BUILD_DIR)/cell_growth_$stage.rpt w]
puts $report [format "cells at %s: %d (macros and fill aside); synthesized %d, of which %d are still there; added %d" \
  $stage $total [dict size $synthesized] $kept $added]
foreach entry $kinds {
  lassign $entry kind label
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  puts $report [format "  %-68s %6d" $label $count]
  dict for {key value} $causes {
    if {[lindex $key 0] eq $kind} {
      puts $report [format "      %-64s %6d" [lindex $key 1] $value]
    }
  }
}
puts $report [format "  %-68s %6d" "fill, not counted above" [expr {[dict exists $counts fill] ? [dict get $counts fill] : 0}]]
foreach {pattern count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $unknown] 0 19] {
  puts $report [format "      other: %-57s %6d" $pattern $count]
}
puts $report "setup, slew and capacitance repair cells by the driver at the head of their chain and the net they drive:"
foreach key [lsort [dict keys $heads]] {
  puts $report [format "      %-64s %6d" [join $key ", "] [dict get $heads $key]]
}
close $report
set report [open $::env(BUILD_DIR)/cell_growth_$stage.rpt]
puts [read $report]
close $report

# The project's aims for the final layout: hold repair cells in both modes, and cells with taps, end caps,
# macros and fill aside. A miss is open where signoff/pending lists its key.
if {$stage eq "final"} {
  set pending [open signoff/pending]
  set listed [read $pending]
  close $pending
  set physical [expr {[dict exists $counts physical] ? [dict get $counts physical] : 0}]
  set missed {}
  foreach {label count aim key} [list "hold repair cells" [expr {[dict exists $counts hold] ? [dict get $counts hold] : 0}] \
      5000 hold_cells "cells, taps and end caps aside" [expr {$total - $physical}] 62000 placed_cells] {
    if {$count <= $aim} {
      puts "cell growth: $count $label (aim $aim): met"
    } elseif {[regexp -line "^$key\\s" $listed]} {
      puts "cell growth: $count $label (aim $aim): missed, open (signoff/pending $key)"
    } else {
      lappend missed "$count $label over the aim of $aim"
    }
  }
  if {[llength $missed]} {
    error "cell growth: [join $missed {; }]"
  }
}

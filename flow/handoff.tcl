source flow/kit.tcl

# one corner a session: with several loaded, the fast view would get the slow clock to output
set corner $::env(CORNER)
set mode $::env(MODE)
set views $::env(BUILD_DIR)/handoff
file mkdir $views
set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/final.odb
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}

# the top's own cells drive the pins, so the environment's drivers stay out of every view
set ::clock_tree_built 1
set ::handoff_views 1
read_sdc $::env(SDC_[string toupper $mode])
set_propagated_clock [all_clocks]
set constraints $::env(BUILD_DIR)/handoff_${mode}_$corner.sdc
write_sdc -map_hpins $constraints
if {$corner eq "slow"} {
  file copy -force $constraints $views/mcfe_$mode.sdc
}

# views that do not depend on the corner
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mcfe.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/mcfe.v
}

if {$mode eq "func"} {
  # The model is written from the parasitics as read back from the SPEF, so that it times exactly the wires that
  # are handed over.
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/mcfe_$corner.spef
  read_spef $views/mcfe_$corner.spef
  set model $::env(BUILD_DIR)/handoff_$corner.lib
  write_timing_model -library_name mcfe_$corner $model

  # The model writer keeps the derates in the setup and hold checks but leaves them out of every delay arc (clock
  # to output, the forwarded clocks, the clock tree paths). Those tables are scaled by the block's own early or late
  # derate, which is exact while cells and nets share one derate and no port path passes a macro.
  set derates {}
  set file [open $constraints]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set_timing_derate -(early|late) ([0-9.]+)$} $line -> kind value]} {
      dict set derates $kind $value
    }
  }
  close $file
  if {[dict size $derates] != 2} {
    error "no early and late derate shared by cells and nets in $constraints"
  }

  set raw [open $model]
  set scaled [open $views/mcfe_$corner.lib w]
  set depth 0
  while {[gets $raw line] >= 0} {
    if {$depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set group {}
    }
    if {$depth == 0 && ![info exists group]} {
      puts $scaled $line
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} continue

    # the early delays are the groups with an sdf_cond, and the minimum clock tree path
    set kind late
    if {[lsearch -regexp $group {^\s*sdf_cond\s*:|^\s*timing_type\s*:\s*min_clock_tree_path\s*;}] >= 0} {
      set kind early
    }
    set factor [dict get $derates $kind]
    set delay 0
    foreach line $group {
      if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
        set delay 1
      } elseif {$delay && [regexp {^(\s*(?:values\s*\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
        set line $head[join [lmap number [split $numbers ,] {format %.3f [expr {$number * $factor}]}] ,]$tail
      } elseif {[string match "*\}*" $line]} {
        set delay 0
      }
      puts $scaled $line
    }
    unset group
  }
  close $raw
  close $scaled
}

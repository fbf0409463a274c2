proc read_kit {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

proc read_kit_libraries {} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

proc check_supplies {block} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not connected, such as [lrange $open 0 4]"
  }
}

# the slow corner for setup, both for hold
proc read_corners {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# Both modes on the built trees, each at both corners, so that repairs also see the shift paths through the test
# clock muxes. The scan enable is left free in func, so that the scan links get their hold repaired there too;
# its setup counts only in shift, at 200 MHz.
proc read_modes {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  read_sdc -mode shift $::env(SDC_SHIFT)
  define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
  define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# The kit's delay cells are barred with the other thin cells (*xp*); hold repair alone may use them, since one
# gives at FF the delay of a chain of two to four buffers in the area of one (settings: hold_cells).
proc allow_hold_cells {} {
  foreach cell $::hold_cells {
    unset_dont_use [get_lib_cells */$cell]
  }
}
proc bar_hold_cells {} {
  foreach cell $::hold_cells {
    set_dont_use [get_lib_cells */$cell]
  }
}

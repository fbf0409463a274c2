source flow/settings.tcl
source flow/kit.tcl

set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/scan.odb
read_kit_libraries
read_sdc $::env(SDC_FUNC)

source $::env(PLATFORM_DIR)/setRC.tcl
# Clock nets are estimated as M5 wires, because the kit's clock value averages the thin layers and is far
# too resistive for a tree that runs on M5 and above.
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# The placer's own timing repair works on ideal clocks. Where the settings turn it off, the tree stage's repair,
# on the built tree, buffers only what the real clock arrivals need.
set placement_options {}
if {!$placement_repair} {
  lappend placement_options -keep_resize_below_overflow 0
}
global_placement -timing_driven -density $placement_density {*}$placement_options

# a buffer at every port that switches, clock inputs aside
buffer_ports
estimate_parasitics -placement
repair_design

# The write lanes leave 90 ps from the clock edge to the pins, so each output flop and the buffers behind it
# stand in the first rows above their own pin. Legalization then packs them along the edge.
set block [ord::get_db_block]
set bottom [[$block getCoreArea] yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach bterm [$block getBTerms] {
  if {![regexp {^tx[01]_} [$bterm getName]]} continue
  set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  set net [$bterm getNet]
  for {set level 0} {$level < 8} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver isFixed]} break
    $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] [expr {$bottom + $level * $row_height}]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[[$driver getMaster] isSequential] || [llength $inputs] != 1} break
    set net [lindex $inputs 0]
  }
}

# Each read lane's capture flops and their port buffers stand likewise in the first rows above their own
# pins, so that the lane's capture tree runs along one band from the clock pin in its middle.
foreach bterm [$block getBTerms] {
  if {![regexp {^rx[01]_(valid|tag|data)} [$bterm getName]]} continue
  set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  set net [$bterm getNet]
  for {set level 0} {$level < 4} {incr level} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set load [[lindex $loads 0] getInst]
    if {[$load isFixed]} break
    $load setLocation [expr {$x - [[$load getMaster] getWidth] / 2}] [expr {$bottom + $level * $row_height}]
    if {[[$load getMaster] isSequential]} break
    set output [$load findITerm Y]
    if {$output eq "NULL"} break
    set net [$output getNet]
  }
}

detailed_placement
check_placement -verbose

global_connect
check_supplies [ord::get_db_block]

write_db $::env(BUILD_DIR)/place.odb
write_verilog $::env(BUILD_DIR)/place.v
write_def $::env(BUILD_DIR)/place.def

# congestion estimate, with routes that are not saved
global_route -allow_congestion -verbose -congestion_report_file $::env(BUILD_DIR)/place_congestion.rpt

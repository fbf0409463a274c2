# Prints the sign-off's feed points of the supply nets: each crossing of a block M7 strap with a strap of the
# top's M8 grid. The top's M8 straps are taken as running east to west, VDD and VSS alternating every 10 um,
# so that each net has a strap every 20 um, the first VDD strap 10.5 um above the die's south edge.
read_db $::env(BUILD_DIR)/pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]

foreach {name first} {VDD 10.5 VSS 20.5} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set y $first} {$y < $height} {set y [expr {$y + 20.0}]} {
        if {$y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} {
          lappend points [format {["M7", %.3f, %.2f]} $x $y]
        }
      }
    }
  }
  if {![llength $points]} {
    error "no M7 strap of $name found"
  }
  puts "sources.$name = \[[join $points {, }]\]"
}

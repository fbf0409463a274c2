source flow/kit.tcl

set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/pdn.odb
read_kit_libraries

set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net, made from its port if nothing reads it yet
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Every DFFHQN takes its scan twin SDFH of the same strength and flavour, under the same name. Both have only QN,
# so the polarity holds. SI reads the flop's own D until the chains are stitched after placement, so that no
# path is added before then.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [$master getName] -> strength flavour]} continue
  set twin [$db findMaster SDFHx${strength}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "[$master getName] has no scan twin"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$flop findITerm SI] connect [dict get $nets D]
  [$flop findITerm SE] connect $enable_net
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master] && ![regexp {^DFFASRHQN} $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops have no scan twin, such as [lrange $plain 0 4]"
}
puts "scan: $swapped flops swapped"

global_connect
check_supplies $block

write_db $::env(BUILD_DIR)/scan.odb

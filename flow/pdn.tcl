source flow/settings.tcl
source flow/kit.tcl

set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/floorplan.odb
read_kit_libraries

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# cells: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's top supply layer
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via array between M6 and M7 breaks the cut spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m7_cut_pitch

# Macros: M5 straps over their M4 supply pins, joined to the M6 straps above. The grid takes no halo, because the
# keep-out already ends the rows and a halo would also end the straps over the rails next to the macros.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
define_pdn_grid -name macros -macro -cells [dict keys $macro_masters] -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_strap_m5 width] -spacing [dict get $macro_strap_m5 spacing] \
  -pitch [dict get $macro_strap_m5 pitch] -offset [dict get $macro_strap_m5 offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

global_connect
check_supplies [ord::get_db_block]
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/pdn.odb

source flow/kit.tcl

# one corner a session: with both loaded, the fast view would get the slow clock to output
set corner $::env(CORNER)
set views $::env(BUILD_DIR)/handoff
file mkdir $views
set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/final.odb
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
set ::handoff_views 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing_model -library_name mcfe_$corner $views/mcfe_$corner.lib

# views that do not depend on the corner
if {$corner eq "slow"} {
  write_spef $views/mcfe.spef
  write_sdc -map_hpins $views/mcfe.sdc
  write_abstract_lef -bloat_occupied_layers $views/mcfe.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/mcfe.v
}

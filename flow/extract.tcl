# Parasitics of a layout stage as the sign-off's extractor reads them. It takes the clock trunks' wide rule
# at the layers' default width, where the router's own extraction takes the drawn width, and the two read hold
# across the core_clk and cfg_clk trees up to 15 ps apart at FF (runs/release-1.2.rst). The cut resistances are
# the platform's figures in ohms, since the technology LEF gives none.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/$::env(STAGE).def

dict for {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 extracted
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/$::env(STAGE).spef.tmp
file rename -force $::env(BUILD_DIR)/$::env(STAGE).spef.tmp $::env(BUILD_DIR)/$::env(STAGE).spef

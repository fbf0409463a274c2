set_thread_count $::env(THREADS)

read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SLOW_LIBS)

# keep every register of the text, so that the netlist pairs with the RTL by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
link_design $::env(DESIGN_TOP)

read_sdc -read_dir constraints -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -stages $::env(SYNTH_STAGES)

write_netlist -flat $::env(SYNTH_NETLIST)

report_cell_usage
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 3

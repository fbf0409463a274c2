# The resets are asserted asynchronously and released through each domain's own synchronizer. Only their wire
# to the synchronizers is bounded, so that assertion reaches every one of them within a core cycle.
set_max_delay 1000 -from [get_ports {core_rst_n cfg_rst_n}]
# no hold relation exists for an asynchronous input
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

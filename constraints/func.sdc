set constraints [file dirname [info script]]

source $constraints/func/clocks.sdc
source $constraints/func/test.sdc
source $constraints/environment.sdc

source /opt/signoff/sdc.tcl
source $constraints/func/l2.sdc
source $constraints/func/sch.sdc
source $constraints/func/rx_lanes.sdc
source $constraints/func/tx_lanes.sdc
source $constraints/func/axi.sdc
source $constraints/func/scan.sdc
source $constraints/resets.sdc
source $constraints/func/crossings.sdc

source $constraints/derates.sdc

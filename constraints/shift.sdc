set constraints [file dirname [info script]]

source $constraints/shift/clocks.sdc
source $constraints/shift/test.sdc
source $constraints/environment.sdc

source /opt/signoff/sdc.tcl
source $constraints/shift/ports.sdc
source $constraints/resets.sdc

source $constraints/derates.sdc

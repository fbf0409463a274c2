# drivers and loads at the pins
# The hand-off timing views leave the drivers out, because the top's own cells drive the pins there.
if {![info exists ::handoff_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

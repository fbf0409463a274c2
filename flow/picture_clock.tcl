read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# the buffers above the leaves of core_clk and cfg_clk, and their nets
foreach inst [$block getInsts] {
  if {[string match *_clk_top_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 4
  }
}
set upper 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} continue
  set name [[$driver getInst] getName]
  if {[string match *_clk_top_*_tap_* $name]} {
    gui::highlight_net [$net getName] 6
  } elseif {[string match *_clk_top_* $name]} {
    gui::highlight_net [$net getName] 4
    incr upper
  }
}
if {!$upper} {
  error "no clock net is driven by a *_clk_top_* buffer"
}

# cells and macros, with every other net, the fill and the names hidden
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Cells are drawn only where a row is at least a pixel tall, and a highlighted net only a pixel wide, which
# scaling down would fade. The layout is therefore drawn at 0.27 um a pixel, and the nets above the taps alone
# at the width of the small picture, over which the recipe lays them.
set die [$block getDieArea]
set area [lmap dbu [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $dbu}]
save_image -resolution 0.27 -area $area $::env(PICTURE)

# the nets above the taps alone
gui::clear_highlights 6
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
save_image -width 1000 -area $area $::env(PICTURE_NETS)

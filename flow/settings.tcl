# floorplan
# outline frozen at RTL freeze (52% utilization at the floorplan, 5:1)
set die_size_fixed_width 418.554
set die_size_fixed_height 83.700
set core_utilization 0.52
set core_aspect 5.0
set core_margin 2.16
set macro_halo 1.08
set size_channel 14.0
set tag_channel 8.0
set regfile_channel 10.0
set centre_gap 4.0
set tap_distance 25
set horizontal_pin_layer M4
set vertical_pin_layer M5
set macro_orientations {R0 MY}

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.5}
set strap_m6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.504}
set strap_m7 {width 0.544 spacing 0.096 pitch 10.8 offset 2.0}
set macro_strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.08}
set m7_cut_pitch 0.078

# placement
set placement_density 0.62
# whether the timing-driven placer keeps the buffers and sizes of its own repair passes
set placement_repair 1
set min_routing_layer M2
set max_routing_layer M7

# Clock distribution of core_clk and cfg_clk (flow/clock_top.tcl): the split at each level of a band's tree;
# registers a leaf buffer; drivers a tap before a region gets several taps; one middle buffer for both bands or
# one a band; whether there is a middle buffer at all (without one, the root drives the first level's nodes,
# which then stand together in the middle); delay cells after cfg_clk's test clock mux, which match its twin
# buffers to core_clk's; heights in um of the root, the middle buffers and the bands' rows of taps; the cells of
# each level. The settings are those of run clocks-designed H2 (no middle buffer, leaf balance on extracted
# wires), which release 1.2 takes for its insertion.
set clock_tree_split {2 8}
set clock_leaf_size 24
set clock_tap_load 100
set clock_centre_per_band 0
set clock_middle_buffer 0
# where the leaf balance reads its arrivals: 0 from the placement estimate in the tree stage, 1 from the
# extracted routed layout in the repair stage (flow/clock_balance.tcl), which then also takes all hold repair;
# with its window in ps
set clock_balance_extracted 1
set clock_balance_window 30
set cfg_clock_padding 2
set clock_bands {root_y 62.0 centre_top 58.0 centre_bottom 30.0 top 74.4 bottom 10.2 middle 42.3 twin_offset 1.08}
set clock_masters {root BUFx24_ASAP7_75t_L centre BUFx24_ASAP7_75t_L level BUFx24_ASAP7_75t_L
  tap BUFx24_ASAP7_75t_L leaf BUFx12f_ASAP7_75t_L macro BUFx12f_ASAP7_75t_L}

# repair on routes: the ports whose trees case analysis holds constant, and the slew in ps that every load on
# those trees keeps, half the library's limit (flow/eco.tcl)
set constant_ports {scan_mode scan_en}
set constant_net_slew 160

# Hold repair: whether the tree stage repairs hold on its placement estimate (0: no, since that estimate reads
# the skew at FF about twice the extracted figure), the margin on global routes where they take hold repair, and
# the delay cells that hold repair alone may use (LVT, the lower leakage of the two flavours)
set cts_hold_repair 0
set route_hold_margin 4
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# delay cells behind each read lane capture flop, which clocks ahead of the FIFO words it feeds
set capture_hold_cell HB4xp67_ASAP7_75t_L
set capture_hold_steps 2
# The repair on extracted wires gives setup slack above its margin back for area in its first round, so the
# setup margin is what the sign-off keeps. Its hold margin covers most of the ends that the sign-off extractor's
# parasitics read several ps lower, since the finishing stage's own padding, 1,498 ends on a trial with 4 ps
# here, left 383 routing markers that its rounds could not all clear.
set eco_recover 1
set eco_setup_margin 16
set eco_hold_margin 10

# forwarded clock trim: the delay cell of a step, and the most steps that the finishing stage adds
set fclk_trim_cell BUFx4_ASAP7_75t_L
set fclk_trim_most 3

# the finishing stage's hold target on the sign-off extractor's parasitics, the delay cells for short and long
# falls with the reach of each at FF, their setup cost at SS, and the setup slack under which ends are listed
set finish_hold_target 7.0
set finish_small_reach 12.0
set finish_large_reach 22.0
set finish_hold_cells {HB1xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set finish_setup_cost {55.0 90.0}
set finish_setup_guard 100.0

foreach lane {0 1} {
  # Each lane FIFO passes Gray pointers through two-flop synchronizers and words that those pointers qualify.
  # Every bit must land within one period of the writing clock, so that a reader never sees two pointer steps at once.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
  # the receiving synchronizer sets the hold margin, not the clocks' relation
  set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]

  # The read pointer goes back into the lane the same way.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
  # the receiving synchronizer sets the hold margin, not the clocks' relation
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}

include = "signoff/mcfe.limits.toml"
design = "design.json"

# clocks of one pll
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]
lib = "build/macros/fakeram7_64x28.lib"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]
lib = "build/macros/fakeram7_64x256.lib"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]
lib = "build/macros/fakeregfile_128x64.lib"

# the lane overflow flags of STATUS against each byte strobe, at the ports
[[extra_bench]]
top = "status_w1c_tb"
files = ["tests/status_w1c_tb.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clocks_resets.core_reset_sync.first_stage", "u_clocks_resets.core_reset_sync.second_stage", "u_clocks_resets.rx_reset_sync0.first_stage", "u_clocks_resets.rx_reset_sync0.second_stage", "u_clocks_resets.rx_reset_sync1.first_stage", "u_clocks_resets.rx_reset_sync1.second_stage"]
reason = "the core reset is asserted asynchronously and released through its own synchronizer on core_clk and on each lane's rx_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_clocks_resets.cfg_reset_sync.first_stage", "u_clocks_resets.cfg_reset_sync.second_stage"]
reason = "the cfg reset is asserted asynchronously and released through its own synchronizer on cfg_clk"

# lane release flags
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_clocks_resets.lane_pending0", "u_clocks_resets.lane_flag0", "u_clocks_resets.lane_pending1", "u_clocks_resets.lane_flag1"]
reason = "The core reset sets each lane's pending mark and clears its release flag asynchronously, so that they act while rx_clk is stopped. The mark feeds itself and the flag, so the pair is not a synchronizer chain. Both inputs are masked by the lane's synchronized reset for three rx edges after the release, so a removal near an rx edge settles before the flag can set. The bench run core_reset (phases lane release) starts each stopped rx clock at eight phases against core_clk after the release and releases the reset 1 to 3 ps from rx edges, and checks that each lane's released bit and the request port open only after the lane's synchronized reset, once, and stay open."

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks_resets.lane_flag0", "u_clocks_resets.lane_flag1"]
reason = "each lane's release flag reaches core_clk through a two-flop synchronizer (STATUS lane released bits)"

# lane fifo pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane0.u_fifo.write_gray", "u_rx_lane1.u_fifo.write_gray", "u_rx_lane0.u_fifo.read_gray", "u_rx_lane1.u_fifo.read_gray"]
reason = "the lane FIFO pointers cross in Gray code through two-flop synchronizers, the write pointer into core_clk and the read pointer into rx_clk"

# lane fifo words
[[crossing]]
scheme = "qualified"
from = ["u_rx_lane0.u_fifo.g_word[*].stored_tag", "u_rx_lane0.u_fifo.g_word[*].stored_data", "u_rx_lane1.u_fifo.g_word[*].stored_tag", "u_rx_lane1.u_fifo.g_word[*].stored_data"]
to = ["u_rx_lane0.u_fifo.read_tag", "u_rx_lane0.u_fifo.read_data", "u_rx_lane1.u_fifo.read_tag", "u_rx_lane1.u_fifo.read_data"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written and the lane is released, so it has been stable for two core cycles"

# overflow toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane0.u_fifo.overflow_toggle_rx", "u_rx_lane1.u_fifo.overflow_toggle_rx"]
reason = "each lane's overflow toggle holds every level for four rx cycles and reaches core_clk through a two-flop synchronizer"

# lane chains' scan outputs
[[crossing]]
scheme = "other"
from = ["u_rx_lane0.*", "u_rx_lane1.*"]
to = ["scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]"]
reason = "each read lane's two scan chains end on a lane flop that drives its scan output; the output carries data only in shift, where every domain runs on core_clk, and nothing samples it in func"

# read lane capture flops
[[timing.offset]]
name = ["u_rx_lane0.capture_*", "u_rx_lane1.capture_*"]
reason = "each lane's 137 capture flops hang on a short tree of their own from the lane's clock pin, ahead of the lane's FIFO, so that their insertion stays within the read window's budget; their ports are timed against the pin, not the mean"

# fixed axi fields
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI response is OKAY (interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "register accesses are word aligned, so the byte address bits below the word are not decoded (interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot"]
reason = "the protection bits are ignored (interface specification, Registers)"

# drivers and loads at the pins; the budgets of the named interfaces above bind first
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The block is fed where the top's M8 straps cross its M7 straps; scripts/feed_points.tcl prints these points
# from the grid stage, with the top's strap pitch that the integration notes state.
[power]
sources.VDD = [["M7", 415.200, 10.50], ["M7", 415.200, 30.50], ["M7", 415.200, 50.50], ["M7", 415.200, 70.50], ["M7", 404.400, 10.50], ["M7", 404.400, 30.50], ["M7", 404.400, 50.50], ["M7", 404.400, 70.50], ["M7", 393.600, 10.50], ["M7", 393.600, 30.50], ["M7", 393.600, 50.50], ["M7", 393.600, 70.50], ["M7", 382.800, 10.50], ["M7", 382.800, 30.50], ["M7", 382.800, 50.50], ["M7", 382.800, 70.50], ["M7", 372.000, 10.50], ["M7", 372.000, 30.50], ["M7", 372.000, 50.50], ["M7", 372.000, 70.50], ["M7", 361.200, 10.50], ["M7", 361.200, 30.50], ["M7", 361.200, 50.50], ["M7", 361.200, 70.50], ["M7", 350.400, 10.50], ["M7", 350.400, 30.50], ["M7", 350.400, 50.50], ["M7", 350.400, 70.50], ["M7", 339.600, 10.50], ["M7", 339.600, 30.50], ["M7", 339.600, 50.50], ["M7", 339.600, 70.50], ["M7", 328.800, 10.50], ["M7", 328.800, 30.50], ["M7", 328.800, 50.50], ["M7", 328.800, 70.50], ["M7", 318.000, 10.50], ["M7", 318.000, 30.50], ["M7", 318.000, 50.50], ["M7", 318.000, 70.50], ["M7", 307.200, 10.50], ["M7", 307.200, 30.50], ["M7", 307.200, 50.50], ["M7", 307.200, 70.50], ["M7", 296.400, 10.50], ["M7", 296.400, 30.50], ["M7", 296.400, 50.50], ["M7", 296.400, 70.50], ["M7", 285.600, 10.50], ["M7", 285.600, 30.50], ["M7", 285.600, 50.50], ["M7", 285.600, 70.50], ["M7", 274.800, 10.50], ["M7", 274.800, 30.50], ["M7", 274.800, 50.50], ["M7", 274.800, 70.50], ["M7", 264.000, 10.50], ["M7", 264.000, 30.50], ["M7", 264.000, 50.50], ["M7", 264.000, 70.50], ["M7", 253.200, 10.50], ["M7", 253.200, 30.50], ["M7", 253.200, 50.50], ["M7", 253.200, 70.50], ["M7", 242.400, 10.50], ["M7", 242.400, 30.50], ["M7", 242.400, 50.50], ["M7", 242.400, 70.50], ["M7", 231.600, 10.50], ["M7", 231.600, 30.50], ["M7", 231.600, 50.50], ["M7", 231.600, 70.50], ["M7", 220.800, 10.50], ["M7", 220.800, 30.50], ["M7", 220.800, 50.50], ["M7", 220.800, 70.50], ["M7", 210.000, 10.50], ["M7", 210.000, 30.50], ["M7", 210.000, 50.50], ["M7", 210.000, 70.50], ["M7", 199.200, 10.50], ["M7", 199.200, 30.50], ["M7", 199.200, 50.50], ["M7", 199.200, 70.50], ["M7", 188.400, 10.50], ["M7", 188.400, 30.50], ["M7", 188.400, 50.50], ["M7", 188.400, 70.50], ["M7", 177.600, 10.50], ["M7", 177.600, 30.50], ["M7", 177.600, 50.50], ["M7", 177.600, 70.50], ["M7", 166.800, 10.50], ["M7", 166.800, 30.50], ["M7", 166.800, 50.50], ["M7", 166.800, 70.50], ["M7", 156.000, 10.50], ["M7", 156.000, 30.50], ["M7", 156.000, 50.50], ["M7", 156.000, 70.50], ["M7", 145.200, 10.50], ["M7", 145.200, 30.50], ["M7", 145.200, 50.50], ["M7", 145.200, 70.50], ["M7", 134.400, 10.50], ["M7", 134.400, 30.50], ["M7", 134.400, 50.50], ["M7", 134.400, 70.50], ["M7", 123.600, 10.50], ["M7", 123.600, 30.50], ["M7", 123.600, 50.50], ["M7", 123.600, 70.50], ["M7", 112.800, 10.50], ["M7", 112.800, 30.50], ["M7", 112.800, 50.50], ["M7", 112.800, 70.50], ["M7", 102.000, 10.50], ["M7", 102.000, 30.50], ["M7", 102.000, 50.50], ["M7", 102.000, 70.50], ["M7", 91.200, 10.50], ["M7", 91.200, 30.50], ["M7", 91.200, 50.50], ["M7", 91.200, 70.50], ["M7", 80.400, 10.50], ["M7", 80.400, 30.50], ["M7", 80.400, 50.50], ["M7", 80.400, 70.50], ["M7", 69.600, 10.50], ["M7", 69.600, 30.50], ["M7", 69.600, 50.50], ["M7", 69.600, 70.50], ["M7", 58.800, 10.50], ["M7", 58.800, 30.50], ["M7", 58.800, 50.50], ["M7", 58.800, 70.50], ["M7", 48.000, 10.50], ["M7", 48.000, 30.50], ["M7", 48.000, 50.50], ["M7", 48.000, 70.50], ["M7", 37.200, 10.50], ["M7", 37.200, 30.50], ["M7", 37.200, 50.50], ["M7", 37.200, 70.50], ["M7", 26.400, 10.50], ["M7", 26.400, 30.50], ["M7", 26.400, 50.50], ["M7", 26.400, 70.50], ["M7", 15.600, 10.50], ["M7", 15.600, 30.50], ["M7", 15.600, 50.50], ["M7", 15.600, 70.50], ["M7", 4.800, 10.50], ["M7", 4.800, 30.50], ["M7", 4.800, 50.50], ["M7", 4.800, 70.50]]
sources.VSS = [["M7", 414.560, 20.50], ["M7", 414.560, 40.50], ["M7", 414.560, 60.50], ["M7", 414.560, 80.50], ["M7", 403.760, 20.50], ["M7", 403.760, 40.50], ["M7", 403.760, 60.50], ["M7", 403.760, 80.50], ["M7", 392.960, 20.50], ["M7", 392.960, 40.50], ["M7", 392.960, 60.50], ["M7", 392.960, 80.50], ["M7", 382.160, 20.50], ["M7", 382.160, 40.50], ["M7", 382.160, 60.50], ["M7", 382.160, 80.50], ["M7", 371.360, 20.50], ["M7", 371.360, 40.50], ["M7", 371.360, 60.50], ["M7", 371.360, 80.50], ["M7", 360.560, 20.50], ["M7", 360.560, 40.50], ["M7", 360.560, 60.50], ["M7", 360.560, 80.50], ["M7", 349.760, 20.50], ["M7", 349.760, 40.50], ["M7", 349.760, 60.50], ["M7", 349.760, 80.50], ["M7", 338.960, 20.50], ["M7", 338.960, 40.50], ["M7", 338.960, 60.50], ["M7", 338.960, 80.50], ["M7", 328.160, 20.50], ["M7", 328.160, 40.50], ["M7", 328.160, 60.50], ["M7", 328.160, 80.50], ["M7", 317.360, 20.50], ["M7", 317.360, 40.50], ["M7", 317.360, 60.50], ["M7", 317.360, 80.50], ["M7", 306.560, 20.50], ["M7", 306.560, 40.50], ["M7", 306.560, 60.50], ["M7", 306.560, 80.50], ["M7", 295.760, 20.50], ["M7", 295.760, 40.50], ["M7", 295.760, 60.50], ["M7", 295.760, 80.50], ["M7", 284.960, 20.50], ["M7", 284.960, 40.50], ["M7", 284.960, 60.50], ["M7", 284.960, 80.50], ["M7", 274.160, 20.50], ["M7", 274.160, 40.50], ["M7", 274.160, 60.50], ["M7", 274.160, 80.50], ["M7", 263.360, 20.50], ["M7", 263.360, 40.50], ["M7", 263.360, 60.50], ["M7", 263.360, 80.50], ["M7", 252.560, 20.50], ["M7", 252.560, 40.50], ["M7", 252.560, 60.50], ["M7", 252.560, 80.50], ["M7", 241.760, 20.50], ["M7", 241.760, 40.50], ["M7", 241.760, 60.50], ["M7", 241.760, 80.50], ["M7", 230.960, 20.50], ["M7", 230.960, 40.50], ["M7", 230.960, 60.50], ["M7", 230.960, 80.50], ["M7", 220.160, 20.50], ["M7", 220.160, 40.50], ["M7", 220.160, 60.50], ["M7", 220.160, 80.50], ["M7", 209.360, 20.50], ["M7", 209.360, 40.50], ["M7", 209.360, 60.50], ["M7", 209.360, 80.50], ["M7", 198.560, 20.50], ["M7", 198.560, 40.50], ["M7", 198.560, 60.50], ["M7", 198.560, 80.50], ["M7", 187.760, 20.50], ["M7", 187.760, 40.50], ["M7", 187.760, 60.50], ["M7", 187.760, 80.50], ["M7", 176.960, 20.50], ["M7", 176.960, 40.50], ["M7", 176.960, 60.50], ["M7", 176.960, 80.50], ["M7", 166.160, 20.50], ["M7", 166.160, 40.50], ["M7", 166.160, 60.50], ["M7", 166.160, 80.50], ["M7", 155.360, 20.50], ["M7", 155.360, 40.50], ["M7", 155.360, 60.50], ["M7", 155.360, 80.50], ["M7", 144.560, 20.50], ["M7", 144.560, 40.50], ["M7", 144.560, 60.50], ["M7", 144.560, 80.50], ["M7", 133.760, 20.50], ["M7", 133.760, 40.50], ["M7", 133.760, 60.50], ["M7", 133.760, 80.50], ["M7", 122.960, 20.50], ["M7", 122.960, 40.50], ["M7", 122.960, 60.50], ["M7", 122.960, 80.50], ["M7", 112.160, 20.50], ["M7", 112.160, 40.50], ["M7", 112.160, 60.50], ["M7", 112.160, 80.50], ["M7", 101.360, 20.50], ["M7", 101.360, 40.50], ["M7", 101.360, 60.50], ["M7", 101.360, 80.50], ["M7", 90.560, 20.50], ["M7", 90.560, 40.50], ["M7", 90.560, 60.50], ["M7", 90.560, 80.50], ["M7", 79.760, 20.50], ["M7", 79.760, 40.50], ["M7", 79.760, 60.50], ["M7", 79.760, 80.50], ["M7", 68.960, 20.50], ["M7", 68.960, 40.50], ["M7", 68.960, 60.50], ["M7", 68.960, 80.50], ["M7", 58.160, 20.50], ["M7", 58.160, 40.50], ["M7", 58.160, 60.50], ["M7", 58.160, 80.50], ["M7", 47.360, 20.50], ["M7", 47.360, 40.50], ["M7", 47.360, 60.50], ["M7", 47.360, 80.50], ["M7", 36.560, 20.50], ["M7", 36.560, 40.50], ["M7", 36.560, 60.50], ["M7", 36.560, 80.50], ["M7", 25.760, 20.50], ["M7", 25.760, 40.50], ["M7", 25.760, 60.50], ["M7", 25.760, 80.50], ["M7", 14.960, 20.50], ["M7", 14.960, 40.50], ["M7", 14.960, 60.50], ["M7", 14.960, 80.50], ["M7", 4.160, 20.50], ["M7", 4.160, 40.50], ["M7", 4.160, 60.50], ["M7", 4.160, 80.50]]

# the project's own aim for power at the workload; the cell count aim is judged by make cell-growth
[[goal]]
figure = "power_mw"
max = 48.0

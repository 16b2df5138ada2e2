# Pianola-GSE wide-macro derivative sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

# macro power for static IR: the specification's 800 MHz estimates scaled to the 1.0 GHz core clock; the 256x256
# has no estimate of its own and is taken at twice the 256x128, since a line access enables two of them in place of four;
# power is judged on the workload run
[power]
workload = "test=workload"
macro_mw.fakeram7_256x256 = 8.75
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_32x46 = 1.0
macro_mw.fakeregfile_128x64 = 1.875

# clocks: the first entry that matches binds, so specific entries come first
[[timing.clock]]
name = ["rx_fclk0", "rx_fclk1", "rx_fclk2", "rx_fclk3"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# forwarded transmit clock: its data is compared on the same core_clk edge, so the core clock's
# cycle jitter is common to both and only the 10 ps hold margin applies; the +-40 ps window is the limit
[[timing.clock]]
name = ["tx_fclk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.0]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.040]

# receive lanes: centre-aligned DDR, data valid 180 ps either side of each edge at the pins
[[timing.port]]
name = ["rx_data*", "rx_frame*", "rx_parity*"]
modes = ["func"]
input_ns = [0.18, 0.32]
against = "pin"
both_edges = true

# transmit: edge-aligned DDR, each data pin within 40 ps of tx_fclk
[[timing.port]]
name = ["tx_data*"]
modes = ["func"]
output_ns = [0.04, -0.04]
against = "pin"
both_edges = true

# west-to-east pass-through bus; the top's delays outside the block are as at 800 MHz
[[timing.port]]
name = ["pt_in*", "pt_out*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# scan ports in shift, half the 10 ns period outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# north edge (index, tuple, register port) and every other port; the top's delays as at 800 MHz
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# throughput and latency from the testbench's workload run
[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

[[goal]]
figure = "bench_hit_cycles_per_tuple"
max = 1.0

# the link's rate: a 72-byte frame a lane every 9 ns, so a line every 2.25 ns
[[goal]]
figure = "bench_miss_cycles_per_line"
max = 2.25

# the miss rate holds when every index closes its own batch
[[goal]]
figure = "bench_miss_tlast_cycles_per_line"
max = 2.25

# the die of release 1.2, 191.6 x 268.1 um, whose slot in the tile column the derivative takes
[[goal]]
figure = "die_area_um2"
max = 51368

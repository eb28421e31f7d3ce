# Tournus-L2X slice: the specification's limits, shared by the base and final revisions
kind = "block"
kit = "asap7"

# planned size of the base revision (final revision about 52,000); sign-off allows 1.5 times it
cells = 48000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# static IR drop assumes these macro powers
[power.macro_mw]
fakeram_256x128 = 4.0
fakeregfile_64x64 = 1.5

# clk_l2: 850 MHz in func, 100 MHz scan shift
[[timing.clock]]
name = "clk_l2"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_l2"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# AXI4 slave: the NoC switch sits across the channel
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# core ports and reset: the cores' link registers sit at the slice edge
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan shift: the top's test controller drives and samples every port at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# sustained mixed-stride workload, window depth 2
[[goal]]
figure = "bench_core_accepts_per_cycle"
min = 3.5

# conflict-free read latency, window entry to data at the core port
[[goal]]
figure = "bench_max_unloaded_read_latency_cycles"
max = 6

# outline frozen with the base netlist at 43 % utilization: upright 2:1 die, 122.58 x 245.16 um
[[goal]]
figure = "die_area_um2"
min = 30040
max = 30060

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.99
max = 2.01

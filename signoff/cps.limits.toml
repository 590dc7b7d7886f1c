# Copernicus-CPS, flat block in ASAP7

kind = "block"
kit = "asap7"

# about 50,000 cells planned; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 2.5
fakeram_256x128 = 4.0
fakeregfile_128x64 = 2.0

# core clock, 1.0625 GHz at SS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# west, ingress from the eCPRI MAC
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# east, egress to the RU-side switch
[[timing.port]]
name = ["eg_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# south, symbol tick from the PTP timing unit
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 0.510]

# across the die to the switch
[[timing.port]]
name = ["eg_*"]
load_ff = 10.0

# every other port, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained sections that overlap every window: lanes / 2 cycles each,
# plus one header beat for each of the 2 x LANES messages of a full symbol
[[goal]]
figure = "overlap_throughput_ratio"
value = "bench_overlap_section_cycles / (bench_lanes / 2)"
max = 1.02

# outline fixed at RTL freeze: 272.70 x 136.35 um, twice as wide as tall, from
# 8,691.7 um2 of cells and 10,393.2 um2 of macros at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 37183.0

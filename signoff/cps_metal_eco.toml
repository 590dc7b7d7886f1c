include = ["signoff/cps.limits.toml"]
design = "build/cps_metal_eco/src/$bench"
patience = 4

# continuous integration runs the new test alone from design_ci.json
[vars]
bench = "design.json"

[files]
synth = "build/cps_metal_eco/synth/cps.v"
odb = "build/cps_metal_eco/final/cps.odb"
gds = "build/cps_metal_eco/final/cps.gds"

[[mode]]
name = "func"
sdc = ["constraints/cps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cps_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement and rewire the scan ports"

# rst_n is asserted asynchronously and reaches only the first stage of cps_reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, asserted and released through the two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "the synchronizer flops are kept out of the scan chains, so in scan shift rst_n still reaches only their first stage"

# a beat carries one or two whole sections, so only tkeep[0] and tkeep[8] are read
[[allow]]
what = "unread_input"
names = ["in_tkeep[1]", "in_tkeep[2]", "in_tkeep[3]", "in_tkeep[4]", "in_tkeep[5]", "in_tkeep[6]", "in_tkeep[7]", "in_tkeep[9]", "in_tkeep[10]", "in_tkeep[11]", "in_tkeep[12]", "in_tkeep[13]", "in_tkeep[14]", "in_tkeep[15]"]
reason = "sections are eight bytes, so the low byte of each half of tkeep stands for that half"

[[allow]]
what = "constant_output"
names = ["eg_tkeep[0]", "eg_tkeep[1]", "eg_tkeep[2]", "eg_tkeep[3]", "eg_tkeep[4]", "eg_tkeep[5]", "eg_tkeep[6]", "eg_tkeep[7]"]
reason = "every egress beat carries at least the low section, so the low half of tkeep is always set"

# a metal-only change: the ECO design's cells, clock tree, pins and power layers stay as they are
[frozen]
start = "build/cps_eco/final/cps.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the metal ECO reconnects spare cells and routes again on M1 to M7 only, so every base layer and the power layers above M7 must match the ECO design"

# the metal ECO's own goals, derived in the plan (Metal ECO)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

include = "signoff/cps.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cps/synth/cps.v"
odb = "build/cps/final/cps.odb"
gds = "build/cps/final/cps.gds"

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

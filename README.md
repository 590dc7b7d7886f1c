# Copernicus-CPS

Copernicus-CPS is the downlink C-plane section splitter and merger of one DU
port of a shared-cell O-RAN fronthaul multiplexer. It takes section type 1
messages from the DU on a 128-bit AXI4-Stream port, clips each section to the
PRB window of every RU, gives it that RU's beam ID from a beam map, keeps it in
the RU's section table until the deadline tick of its symbol, and then sends
each RU its own messages, one per layer in PRB order, merged onto one egress
stream tagged by RU. It is one flat block in ASAP7 at 1.0625 GHz, with six RU
lanes and 15 SRAMs.

![placement of run p1](runs/pictures/placement_p1.png)

The design is **not signed off**. The RTL, testbench, constraints and the flow
through placement are in place; the clock tree, routing and the full sign-off
run are the next work (see Status).

## Targets

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 941.176 ps, setup uncertainty 28 ps | WNS -9.9 ps, TNS -163 ps at placement, ideal clocks | p1, f380acb |
| hold at FF | uncertainty 8 ps | not measured (no clock tree yet) | |
| sustained all-overlap rate | at most 1.02 x LANES / 2 = 3.06 cycles a section | 3.0508 (ratio 1.017) | bench, 9a3f8b4 |
| section accepted to table write | 10 edges | 9 edges by design, checked by the ``admission`` run | bench, c612438 |
| tick to first egress beat | 9 edges | 7 edges by design, checked by the ``admission`` run | bench, c612438 |
| cells | about 50,000 | 59,485 synthesized (54,602 without ABC buffers) | s2, 4420558 |
| SLVT share | at most 32% of cells | 0% at placement (no timing repair has used SLVT yet) | p1, f380acb |
| idle standard-cell power | at most 15% of full load | not measured (needs the final netlist) | |
| static IR drop | at most 2% per rail | not measured (needs the routed database) | |
| outline | 2:1 at 54% starting utilization | 272.70 x 136.35 um die, 53.8% | p1, f380acb |
| scan | eight chains within 5% | eight chains of 1,461 flops | p1, f380acb |
| mutants, coverage | signoff's bars | 28 of 30 and 18 of 20 control mutants caught; 99.7% of lines, 99.1% of branches; four survivors still need better tests | bench, 9a3f8b4 |

Figures of the placement are estimates: they rest on ideal clocks and
placement parasitics, and the SRAMs have typical views only (derated by 10%).

## Status

What stands, what is open, and why, is in `signoff/pending` (one row for each
open item of the sign-off command) and in `runs/index.rst` (every run that
decided something). The trial netlist is at six lanes because no allowed lane
count reaches the planned 50,000 cells and six comes nearest
(`runs/s1_lane_count.rst`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only `SIGNOFF PASS` is signed off), and Yosys with `read_slang`, OpenROAD
with OpenSTA, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform
of OpenROAD-flow-scripts found at `$FLOW_HOME/platforms/asap7`
(`/opt/orfs/flow` by default). No file of the kit is kept in this repository.

## Test

    make test

runs the testbench, coverage and mutants through `signoff`, synthesis, the
floorplan, power-grid and placement stages, the early sign-off run of the
constraints on the placed database, and the floorplan and scan check. It ends
with a line `N passed, N failed` and fails on any failure. `.ci/run` calls it.

## Build

| Target | Result |
|---|---|
| `make synth` | `build/cps/synth/cps.v` |
| `make floorplan`, `power`, `place` | `build/cps/<stage>/cps.odb` |
| `make cts`, `route`, `final` | clock tree, routing, final database and GDS |
| `make views` | LEF, Liberty, netlist, SPEF and SDC for hand-off |
| `make signoff` | the full sign-off run and the project's own checks |

Each stage reads the previous stage's database and is redone only when the
content of its inputs changes. `THREADS` (default 4) pins the thread count.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and the reset synchronizer behind wrappers |
| `models/` | plain-overwrite models of the three SRAM macros |
| `tb/` | reference model and self-checking top-level testbench |
| `constraints/` | `func` and `shift` mode SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks: scan shift, four-state reset, SLVT share, idle power, clock tree, utilization, floorplan |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, units and design review |
| `runs/` | run table and records |
| `tests/` | inputs that the project's checks are shown to fail on |

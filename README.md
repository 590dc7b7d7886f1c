# Copernicus-CPS

Copernicus-CPS is the downlink C-plane section splitter and merger of one DU
port of a shared-cell O-RAN fronthaul multiplexer. It takes section type 1
messages from the DU on a 128-bit AXI4-Stream port, clips each section to the
PRB window of every RU, gives it that RU's beam ID from a beam map, keeps it in
the RU's section table until the deadline tick of its symbol, and then sends
each RU its own messages, one per layer in PRB order, merged onto one egress
stream tagged by RU. It is one flat block in ASAP7 at 1.0625 GHz, with six RU
lanes and 15 SRAMs.

| Placement, macros named | Routed, signal layers M3 to M7 |
|---|---|
| ![placement of release 1.2's frozen design with the macros named and the units shaded](runs/pictures/placement_1_2.png) | ![routed layout of release 1.2's frozen design](runs/pictures/layout_1_2.png) |

Release 1.2 (commit 1e8ea82, tag v1.2) holds the frozen and the ECO design,
laid out again on the RTL with the repairs of commits a599740 and 731c44b,
and both pass sign-off.
Every design of releases 1.0 and 1.1 carries two faults that those commits
repair: a section beat with only its second section, after an idle cycle,
took the beamId of another row, and a pulse of `rst_n` sampled low at one or
two edges let a port move while the logic behind it was in reset
(`doc/design_review.rst`, T1 and T2). One `make signoff THREADS=8` from a
clean checkout built both designs from synthesis with the same outline,
pins and floorplan, and the sign-off command's record run and release-bar
run then passed on each (`runs/release_1_2.rst`).

The metal ECO design, which adds the reMask = 0 rule
(`doc/interface.rst`, reMask = 0 after the metal ECO) in the metal layers
alone on the ECO design, is not laid out on the repaired RTL. In release
1.2's build its map stage stopped, because the spare gates left near four
lanes after the ECO put the lanes' `clip_live` paths below the stage's
25 ps setup margin on the placement estimate (-59.1 ps at lane 5). The miss
stands in `signoff/pending`. The metal ECO design of release 1.1's ECO
design (runs m2 and m3, commit 7150784) carries both faults and was never
released.

Release 1.1 is commit 8bc6671 (tag v1.1, `runs/release_1_1.rst`) and
release 1.0 is commit 0ae8adf (tag v1.0, `runs/release_1_0.rst`). Both stay
buildable from their own checkouts.

The RTL was frozen at commit 4880dd9, and the outline was fixed then from
the frozen netlist's measured area, 8,691.7 um2 of standard cells and
10,393.2 um2 of macros, at 54% starting utilization and 2:1
(specification, RTL freeze and Floorplan). Because both faults lie in the
frozen RTL, their repair changes it, and the ECO and metal ECO patches apply
on top of it as before. Any other later RTL change needs a reason from a
report, a review or a failing test, and goes in as an ECO.

## Targets

Figures are from release 1.2's sign-off record runs and own checks
(`runs/release_1_2.rst`).

| Target | Specification | Frozen design | ECO design |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C | 941.176 ps, uncertainty 28 ps, 5% OCV | +10.1 ps | +10.2 ps |
| hold at FF | uncertainty 8 ps | +3.2 ps | +3.8 ps |
| sustained all-overlap rate | at most 1.02 x LANES / 2 = 3.06 cycles a section | 3.0514 (ratio 1.017) | 3.0514 (ratio 1.017) |
| section accepted to table write | 10 edges | 9 edges, checked by the ``admission`` run | same |
| tick to first egress beat | 9 edges | 7 edges, checked by the ``admission`` run | same |
| cells | about 50,000 | 58,310 synthesized, 62,590 placed | 58,491 synthesized, 62,971 placed |
| SLVT share | at most 32% of cells | 0.22% | 0.22% |
| idle standard-cell power | at most 15% of full load | 7.99% (2.341 of 29.319 mW at TT) | 7.99% (2.343 of 29.336 mW) |
| static IR drop | at most 2% per rail | VDD 1.75%, VSS 1.99% | VDD 1.75%, VSS 1.99% |
| die area | at most 37,183 um2, 2:1 at 54% starting utilization | 272.70 x 136.35 um, 56.1% routed | same outline, 56.2% |
| scan | eight chains within 5% | 8 x 1,471 flops, shift simulation passes | same |
| clock tree | clock pin slew at TT at most 60 ps | 46.8 ps; insertion 342 to 424 ps at SS | 46.8 ps; insertion 342 to 424 ps at SS |
| electrical | Liberty slew, capacitance and fanout limits | pass, worst slew 254.6 ps of 320 | pass, worst slew 254.6 ps |
| DRC, LVS, routing | no violation | pass, 0 router violations | pass, 0 router violations |
| mutants, coverage | signoff's bars | 29/30 and 19/20; 99.77% lines, 99.13% branches | 29/30 and 19/20; 99.77% lines, 99.14% branches |
| hold buffers (respin) | at most 2,390, half of release 1.0 | not counted | |
| spare cells (respin) | at most 2% of cell area, a group within 20 um of every lane, builder and arbiter register | 1,584 cells; worst register 16.2 um from a group | same |
| ECO, frozen pins, outline, macros | unchanged | | pass: 0 cells moved, 930 removed |
| ECO goals | cells added at most 1,800, nets routed again at most 4,000 | | 1,311 cells (137 spare gates used), 3,115 nets |

The SRAMs have typical timing views only, derated by 10%, and no layout, so
every figure that touches them is an estimate. The worst setup and hold
paths of release 1.2's frozen design touch no SRAM
(``u_ingress.bypass_select_q`` to ``u_parser.beat_state`` for setup,
``sym_num[7]`` to ``u_symbol_timer.tick_symbol[7]`` for hold). Its FF hold
of +3.2 ps passes sign-off but falls short of the +4 ps that release 1.1's
respin aimed at, and its VSS drop of 1.99% leaves 0.06 mV at three clock
cells near the die centre (`runs/release_1_2.rst`). Two mutants of the
sign-off draw survive, one in the ingress queue-empty term
(`cps_ingress.sv`) and one in the beam-map enable of a failed remote memory
access (`cps_config.sv`). Neither changes any port, as
the specification argues by hand (Verification). No formal proof was run.
The ingress one gave port traces equal to the design's through every bench
run and 78 more random seeds, and no test was added for either, since a test
that passes on both cannot catch them.

## Status

What stands, what is open, and why, is in `signoff/pending` (one row for each
open item of the sign-off command or of the project's own checks) and in
`runs/index.rst` (every run that decided something). The design is at six
lanes because no allowed lane count reaches the planned 50,000 cells and six
comes nearest (`runs/s1_lane_count.rst`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off
(only `SIGNOFF PASS` is signed off), and Yosys with `read_slang`, OpenROAD
with OpenSTA, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform
of OpenROAD-flow-scripts found at `$FLOW_HOME/platforms/asap7`
(`/opt/orfs/flow` by default). No file of the kit is kept in this repository.

## Test

    make test

runs the testbench, coverage and mutants through `signoff`, the ECO's
testbench on its patched sources, the metal ECO's new test (`mask_zero`) on
its patched sources, synthesis, the floorplan, power-grid and placement
stages, the early sign-off run of the constraints on the placed database,
and the floorplan and scan check. It ends with a line `N passed, N failed`
and fails on any failure. `.ci/run` calls it. The ECO's coverage and
mutants, and the metal ECO's whole testbench, coverage and mutants, are left
to `make signoff`, because they would take CI past its 20 minutes.

## Build

| Target | Result |
|---|---|---|---|---|---|
| `make synth` | `build/cps/synth/cps.v` |
| `make floorplan`, `power`, `place` | `build/cps/<stage>/cps.odb` |
| `make cts`, `route`, `fix`, `final` | clock tree, routing, slew, setup, hold and clock repair on the extracted routes (twice, the second pass on the repaired routes), final database and GDS |
| `make views` | hand-off views of the frozen design in `build/cps/views/` |
| `make eco-src`, `eco-synth` | the RTL and testbench with `eco/*.patch` applied in `build/cps_eco/src/`, and their synthesis |
| `make eco-cones`, `eco-patch`, `eco-route`, `eco-fix`, `eco-final` | the ECO on the frozen final database, one checkpoint a stage in `build/cps_eco/<stage>/` |
| `make eco-views` | hand-off views of the ECO design in `build/cps_eco/views/` |
| `make eco-frozen-table` | rewrites `signoff/cps_eco.frozen.toml` from the patch stage's list of the frozen cells that it removes or replaces; `make signoff` stops the ECO's sign-off when the committed table differs from its build's |
| `make metal-src`, `metal-synth` | the RTL and testbench with `eco/*.patch` and then `eco/metal/*.patch` applied in `build/cps_metal_eco/src/`, and their synthesis |
| `make metal-cones`, `metal-map`, `metal-route`, `metal-fix`, `metal-final` | the metal-only ECO on the ECO design's final database, one checkpoint a stage in `build/cps_metal_eco/<stage>/` |
| `make metal-views` | hand-off views of the metal ECO design in `build/cps_metal_eco/views/` |
| `make metal-layers` | the layers whose wires or vias the metal ECO changes, and the clock nets among the changed nets (`scripts/layers_changed`) |
| `make signoff` | the three designs to their views, the sign-off command and the project's own checks on each; each design's checks run beside the next design's stages (`make -k -j 4` inside) |

Each stage reads the previous stage's database and is redone only when the
content of its inputs changes. `THREADS` (default 4) pins the thread count.

The hand-off views of each design, in `build/cps/views/`,
`build/cps_eco/views/` and `build/cps_metal_eco/views/`:

| File | View |
|---|---|---|---|---|---|
| `cps.gds` | layout |
| `cps.v` | netlist with the scan chains, without physical cells |
| `cps.lef` | abstract |
| `cps_SS.lib`, `cps_TT.lib`, `cps_FF.lib` | timing models, each written in a session of its own from the functional constraints without driving cells |
| `cps_SS.spef`, `cps_TT.spef`, `cps_FF.spef` | parasitics |
| `cps_func.sdc`, `cps_shift.sdc` | constraints of each mode, as read after the clock tree |

`doc/integration.rst` tells chip integration how to use them.

## Contents

| Folder | Contents |
|---|---|---|---|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and the reset synchronizer behind wrappers |
| `models/` | plain-overwrite models of the three SRAM macros |
| `tb/` | reference model and self-checking top-level testbench |
| `constraints/` | `func` and `shift` mode SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks (scan shift, four-state reset, SLVT share, idle power, clock tree, utilization, floorplan), the hold-buffer breakdown, the pin map, the ECO's frozen table and the metal ECO's changed layers |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `eco/` | the numPrbc = 0 ECO: RTL and testbench patches, the ECO's design file and its changed registers; in `eco/metal/` the same for the reMask = 0 metal ECO, applied after them |
| `doc/` | specification (`plan.rst`), interface, units, design review and integration notes |
| `runs/` | run table and records |
| `tests/` | inputs that the project's checks are shown to fail on |

m2: reMask = 0 metal ECO with the incremental router
=====================================================

Run m2 is the metal ECO stages (``make metal-final THREADS=8``, then
``make -k -j 3 signoff-metal own-checks-metal metal-views``) on the ECO
design's final database of the release 1.1 build (commit 8bc6671), copied
into its build folder, from a clean checkout of commit 44c73fe for the stages up to the route
and of fb5a2b6 for the slew repair, the final stage and sign-off. Its route
stage is the incremental router of the ECO (``global_route
-start_incremental``, ``detailed_route``), which the flow has since replaced
(run m3).

Mapping
-------

.. code-block:: text

   spare gates used        72
   distance to the cone    19.90 um worst, 6.71 um mean
   used by type            AND2x2 1, AO21x1 7, AO22x1 7, AOI21x1 11, MAJx2 9,
                           NAND2x1 12, OA21x2 7, OAI21x1 13, OR2x2 5
   used by group           9 1, 15 8, 17 4, 21 3, 23 7, 33 6, 42 1, 43 1, 51 4,
                           58 5, 59 3, 63 2, 64 5, 65 4, 68 6, 76 6, 81 1, 83 5
   nets to route again     180

Each lane took 12 spares: six for the first level of the reMask OR, which
takes the inverted capture outputs in pairs, five for the rest of the OR tree
and one join. The joins are an OA21x2 or AO21x1 with one input held low, an
AO22x1 with both inputs of one pair held low, or an AND2x2, 4.2 to 15.1 um
from ``clip_live``. The plan gives the spares in reach of each lane against
those used, and the setup estimate of each lane (+26.9 ps at worst, lane 2).

Routing and slew repair
-----------------------

The incremental detailed route took 26 minutes, two passes of 12 minutes over
the whole die and two short ones, and ended with no violation. It changed
217 nets, 37 beyond the 180 of the mapping, and 29 of them were clock nets.

On the extracted routes one net stood over 80% of the slew limit at SS. Its
routing had not changed, but new wires beside it added coupling:

.. code-block:: text

   net                                          slew ps  spare buffer         from driver  loads
   g_slice\[2\].u_lane.clip_entry\[7\]             256.9  spare_58_gate2        14.31 um  1 loads

The ECO design read 254.4 ps on the same pin. The fix stage put the free
spare buffer nearest the driver behind it and routed the three changed nets
with the incremental router, another 26 minutes.

Final stage
-----------

.. code-block:: text

   corner  setup wns ps  setup tns ps  hold wns ps  hold tns ps
   SS              17.2           0.0         19.4          0.0
   TT             134.0           0.0         11.0          0.0
   FF             186.5           0.0          4.7          0.0

The worst slew is 255.3 ps (79.8%) at ``g_slice[2].u_lane.capture_section[2]``
SI, as in the ECO design.

Changed layers (``make metal-layers``, the final DEF against the ECO
design's): 205 signal nets, 12 of them clock nets, on M1 to M7 and V1 to V6.
M8, V7, V8 and M9 and every supply net are unchanged.

Own checks
----------

All seven passed: scan shift (8 x 1,471 flops), four-state reset, SLVT 0.22%
of 62,990 cells, idle 7.86% of the workload (2.304 of 29.296 mW at TT),
register insertion 334.3 to 419.5 ps at SS, utilization 56.26% of the core,
and the changed layers above.

Sign-off
--------

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 276 s
   PASS  equiv        6 of 6 items passed, 1516 s
   PASS  slack        36 of 36 items passed, 1526 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL cps_metal_eco (not signed off): 29 passed; failed: record;
     not applicable: antenna, rebuilt, levels, faults

Every check of the design passed, and the only failure is the record check,
because ``runs/signoff.csv`` had no row for the new level yet (a run with
``--record`` writes it). The frozen check found no change to the base layers,
the clock tree, the pins, their order, the outline or M8, V7, V8 and M9, and
the goals read 0 cells added, removed, moved and resized, and 205 nets routed
again (at most 400). Equivalence proved the final netlist against the
resynthesized patched RTL, so the spare mapping is the patch.

=============================== =============== =============== ==============
Figure                          ECO design, 1.1 m2              Target
=============================== =============== =============== ==============
setup at SS                     +16.1 ps        +17.2 ps        at least +5 ps
hold at FF                      +5.1 ps         +4.7 ps         at least +4 ps
worst slew at SS                255.2 ps        255.3 ps        at most 256 ps
static drop, VDD and VSS        1.58%, 1.54%    1.58%, 1.54%    at most 1.75%
power at TT, workload           110.8 mW        110.9 mW
port skew at SS                 26.8 ps         26.8 ps
clock pin slew at TT            37.4 ps         37.5 ps         at most 60 ps
lines, branches                 99.76%, 99.14%  99.76%, 99.14%
mutants, control mutants        29/30, 19/20    29/30, 19/20
=============================== =============== =============== ==============

The six changed registers read +37.6 ps (lane 2) to +94.7 ps of setup at
SS, against +26.9 ps and more on the map stage's estimate, and +81.0 to
+106.4 ps of hold at FF. The worst setup path is still ``in_tdata[12]`` to
``u_ingress.ready_q``. Hold at FF lost 0.4 ps to the ECO design, within the
+4 ps target, at a beam map SRAM input (from ``u_parser.rma_data[125]``).
The SRAM input paths stood within 0.1 ps of the worst hold path in release
1.1, and the router had changed 12 clock nets, the register tree's root net
``clknet_0_clk_regs`` among them. The whole
bench of the metal ECO design, twelve runs with ``mask_zero`` after
``full_carrier``, passed in it.

Not done
--------

The incremental router's 37 extra nets and 29 clock nets (12 left in the
final comparison) led to the held-net route of run m3. No run with
``--record`` was made on m2, so it has no row in ``runs/signoff.csv``.

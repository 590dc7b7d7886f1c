r4: slew, correlation and scan-stitch closure
=============================================

Run r4 rebuilt the design from placement with commit b00d0cb (synthesis,
floorplan and power grid were unchanged from run r3, so their databases were
kept) and ran ``signoff run signoff/cps.toml -j 8 --record`` on the result.
It changed three things against r3: the scan stitch takes each strip's flops
branch by branch (8d3fadf), the routed repair stage splits slow signal nets
and repairs setup with the parasitics read first (dd507d7, b00d0cb), and the
final stage times one corner a session. Its database is the start of the
numPrbc = 0 ECO.

Verdict: ``SIGNOFF PASS cps: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, with the pending list empty.

Slew
----

Run r4a (its own record) showed why r3 ended at 319.2 ps against the 320 ps
limit. repair_design buffers with the placement estimate, so on the
extracted routes it found three slow nets and changed none. The routed repair
stage now splits every signal net with a pin over 80% of the limit at any
corner. In r4 it split 14 nets from 257 to 319 ps (nine by a copy of the
driving buffer on its own input net, five by a BUFx4 after a logic or flop
driver). After the split nets were routed again, no pin is within 20% of the
limit. The ten worst slew margins of the final database, one corner a
session, in ps against 320 ps:

====== ================================= =================================
Corner r3 (final database)               r4 (final database)
====== ================================= =================================
SS     304.7, 304.7, 304.5, 304.3, 304.2 255.1, 254.8, 254.8, 254.7, 254.7
       304.0, 303.8, 303.6, 302.4, 302.2 254.6, 254.6, 254.5, 254.4, 254.4
TT     306.1, 306.1, 305.8, 305.6, 305.5 248.4, 248.1, 247.9, 247.7, 246.2
       305.3, 305.1, 304.9, 303.6, 303.4 246.1, 245.6, 245.4, 244.8, 244.8
FF     319.2, 319.1, 318.9, 318.7, 318.5 255.4, 255.0, 254.8, 254.6, 254.3
       318.3, 318.1, 317.8, 316.5, 316.2 253.9, 253.1, 252.9, 252.9, 252.9
====== ================================= =================================

In r3 all ten were loads of ``net4711`` at every corner. In r4 the worst
pins at FF (``_093673_/B`` and its neighbours) are loads of nets that were
not split, at 20.2% margin. The capacitance margins did not move much: the
worst is ``_063482_/Y`` at 14.5 fF against 23.0 fF at FF (37.0%), against
``_077120_/Y`` at 14.0 fF (39.2%) in r3. Neither Liberty nor the
constraints set a fanout limit, so no fanout margin is reported.
``flow/final_timing.tcl`` writes these tables as
``build/cps/final/electrical_CORNER.txt``.

Correlation
-----------

The final stage now times each corner in a session of its own with the
parasitics read before the constraints, which is the sign-off command's
order. On the r4 database both give the same slack:

================= =============== ================
Figure            final stage     sign-off command
================= =============== ================
setup, SS         +5.1 ps         +5.120 ps
hold, FF          +4.5 ps         +4.542 ps
hold, SS          +25.8 ps        +25.844 ps
setup, TT         +179.0 ps       +179.039 ps
hold, TT          +15.6 ps        +15.623 ps
================= =============== ================

The repair stages keep SS, TT and FF in one session, and there one
port-budget reference register is chosen for all corners. On run r3's final
database that read port paths 1.9 ps pessimistic at SS against one corner a
session (r4a record), so the 5 ps margins of the repair stages cover it.

In r4 the routed repair stage read the ``in_tdata[13]`` path to
``u_ingress.ready_q`` at +1.95 ps and ended at a worst slack of +5.22 ps,
while sign-off reads that port path at +19.6 ps. An earlier version of this
record took the 14 ps between them as an offset of the stage's view. The
path was later timed again in five OpenROAD sessions on r4's databases, and
the +5.22 ps belongs to another path: the stage's repair log shows its worst
endpoint moving to ``u_parser.state_q[0]``, launched from the
``u_ingress.u_fifo_low`` macro, which the final stage reads at +5.12 ps. In
the stage's own view after repair the port path is at +19.39 ps, 0.26 ps
from the final reading.

The port path gained 17.44 ps from the only setup move of the stage, an
in-place swap of ``_062408_`` from OR5x1_ASAP7_75t_L to OR5x1_ASAP7_75t_SL
(75.48 ps to 59.38 ps, and 1.46 ps less in the next gate from its faster
output). No other cell on the data or clock paths differs between the routed
and the final database. The extraction after repair moved the data path by
0.12 ps and the capture clock by 0.25 ps. The reference register changes
with the session (``g_slice[1].u_builder.walk_bits[52]`` in both
three-corner sessions, a different register in each single-corner one, SS
latencies 367.52 to 368.69 ps), which moved the slack by 0.43 ps on the
routed database and 1.05 ps on the repaired one. Figures at SS, in ps, with
the 380 ps input delay counted from the reference register:

======================= ======== ========= ========= ======= ======== ======
Database and parasitics Corners  Reference Port to D Capture Required Slack
                                 latency             latency
======================= ======== ========= ========= ======= ======== ======
route, extract          SS       368.14    469.52    326.63  1220.04  +2.38
route, extract          SS TT FF 368.57    469.51    326.63  1220.04  +1.95
fix, extract            SS TT FF 368.57    452.07    326.63  1220.04  +19.39
fix, extract            SS       367.52    452.07    326.63  1220.04  +20.44
final, final            SS       368.69    451.95    326.88  1220.28  +19.65
======================= ======== ========= ========= ======= ======== ======

The repaired database read with the extraction from before repair gives TT
and FF worst slacks of +144.1 and +193.8 ps, against +171.6 and +234.3 ps in
the stage's table. Nets that gained or lost pins in the repair keep stale
parasitics there (1,001 STA-1651 warnings), and that difference was not
taken apart. The sign-off command was not run again for this comparison.

Hold buffers
------------

``scripts/hold_buffers`` broke run r3's hold buffers down by the endpoint of
the worst FF hold path through each one, with the r3 parasitics and the
activity of r3's own idle-power check. The routed database held 8,269 (6,341
after the clock tree, 1,916 more from the repair on global routes and 12 from
the routed repair), all BUFx2_ASAP7_75t_R.

=========================== ======= ======== ====== ============ ====== ========= ======
Class                       Buffers Area     Area   Workload     Share  Idle      Share
                                    (um2)    share  (uW)                (uW)
=========================== ======= ======== ====== ============ ====== ========= ======
SRAM inputs                   2,336    170.3  1.76%        232.3  0.80%       2.7  0.12%
scan, across clock branches   3,927    286.3  2.96%        137.6  0.47%       1.4  0.06%
scan, rest                    1,012     73.8  0.76%         24.6  0.08%       0.3  0.01%
input ports                     790     57.6  0.59%         31.0  0.11%       1.1  0.05%
register to register            204     14.9  0.15%          3.3  0.01%       0.1  0.00%
all                           8,269    602.8  6.23%        428.8  1.48%       5.6  0.24%
=========================== ======= ======== ====== ============ ====== ========= ======

Shares are of 9,679.8 um2 and of 28.999 mW (workload) and 2.286 mW (idle)
of standard-cell power at TT. What would cut each class:

* Scan across clock branches: a fault of the flow. The stitch ordered each
  strip by position alone, so the eight chains crossed between clock
  branches 2,729 times where 70 crossings serve, and a crossing hop carried
  1.55 hold buffers against 0.11 for a hop inside a branch. The free clock
  and each gate reach their registers through separate buffers, so a hop
  between the free clock and a gate gets no common-path credit and one
  between two gates about 5 ps, against 18 ps inside a branch. Fixed in r4
  (below).
* SRAM inputs: the macros need 50 ps of hold, and each macro clock pin hangs
  at its domain's mean arrival, in another branch than the lane registers
  that write it. The count follows the macro clock's lateness against its
  writers (196 buffers at +30.6 ps, 2 at -21.5 ps). A macro clock about
  40 to 50 ps earlier than its writers would cut most of them, and the SRAM
  input paths have at least 206.9 ps of setup at SS to pay for it, while the
  read paths out of the SRAMs would gain. Left for later work.
* Scan, rest: 933 of the 1,038 buffers on hops inside one branch would keep
  0 to 14 ps without them. The 14 ps margin of the repair on global routes,
  kept for the SRAM inputs, put them there. A smaller margin at scan inputs
  would cut most of them. Left for later work.
* Input ports: the zero minimum input delay counts from the reference
  register, on a gated branch (177.2 ps at FF), while the port registers on
  the free clock see the edge at 214 to 222 ps. The budgets stay. Some are
  surplus from the clock tree's estimate (``in_tdata[9]`` keeps six buffers
  and 26.2 ps). Left for later work.
* Register to register: the same missing common-path credit, too few to act
  on.

No class comes from a path that is not real in its mode. With the stitch by
branch, r4's chains cross 70 times (3, 9, 11, 16, 11, 9, 7 and 4), and the
buffer counts fell:

========================== ======= =======
Hold buffers               r3      r4
========================== ======= =======
after the clock tree       6,341   3,386
after detailed routing     8,257   4,779
final database             8,269   4,785
========================== ======= =======

Before and after
----------------

================================= ================= =================
Figure                            r3                r4
================================= ================= =================
setup, SS (sign-off)              +3.2 ps           +5.1 ps
hold, FF (sign-off)               +1.5 ps           +4.5 ps
setup, SS, final stage            +7.9 ps           +5.1 ps
worst slew, FF                    319.2 ps          255.4 ps
worst slew, SS                    304.7 ps          255.1 ps
clock pin slew, TT                32.8 ps           34.3 ps
clock skew                        63.7 ps           62.8 ps
port skew                         16.1 ps           22.7 ps
drop VDD, VSS                     1.65%, 1.66%      1.65%, 1.73%
power at TT                       110.6 mW          110.5 mW
placed cells                      67,656            64,190
cell area                         9,679.8 um2       9,428.2 um2
utilization                       57.0%             56.3%
wire length                       490,205 um        512,745 um
detailed route, first pass        22,081 markers    22,510 markers
detailed route                    48 min            59 min
================================= ================= =================

The worst paths of the sign-off run, in both modes:

.. code-block:: text

   func  SS setup   +5.1 ps     u_ingress.u_fifo_low.u_macro -> u_parser.state_q[0]
   func  FF hold    +4.5 ps     g_slice[2].u_lane.table_write_target[0] -> g_slice[2] table 0 macro
   func  SS hold    +25.8 ps    scan_in[5] -> u_symbol_timer.du_headers[17]
   shift SS setup   +5,458 ps   in_tdata[13] -> u_ingress.ready_q
   shift FF hold    +4.5 ps     as func FF

Three margins got worse. Port skew rose from 16.1 to 22.7 ps, because the
new clock tree, built on the new placement, puts the port registers up to
22.7 ps from the mean arrival at SS (limit 47.1 ps, 5% of the period). The VSS drop rose from
1.66% to 1.73%, at the same clock buffer of slice 3 and with the same
power. The routing differs everywhere after the new placement, and the
cause of the 0.07 point was not traced. The clock pin slew rose by 1.5 ps
with the new tree. Wire length rose by 22,540 um and the detailed route took 11
minutes longer. The scan order is the only change of the netlist before
routing, and a chain now runs to each branch of its strip in turn, but the
share of the scan wires in the rise was not measured. The worst setup path moved from the
``in_tdata[13]`` port path to an SRAM read path, whose SRAM figures are
estimates (typical view only).

Not checked here
----------------

The own checks of r4 are in the README target table. The hold-buffer
classes were measured on r3, not again on r4, and the SRAM and port classes
were judged at FF only.

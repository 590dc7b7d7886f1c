r5: base-layer respin with SRAM clock offset, hold margins by class and spare groups
====================================================================================

Run r5 rebuilt the frozen design from the placement stage with commits
8172b19 and 5b9dc2e, and with the second routed repair pass of this record's
commit, on 8 threads. The RTL, the synthesized netlist and the floorplan are
those of release 1.0 (both files equal byte for byte). Three things changed
in the flow: each SRAM clock pin hangs on a branch of its own aimed 120 ps
before its writers' mean arrival (plan, SRAM clock offset), hold is repaired
with margins by class of endpoint (plan, Routing and repair), and 88 spare
groups stand within reach of every lane, builder and egress register (plan,
Spare cells).

.. code-block:: text

   SIGNOFF FAIL cps (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults
   fail drop/VDD: 2.3114 % (at most 2), 16.2 mV at sram_clktap_8 (135.81, 69.39)
   fail drop/VSS: 2.2319 % (at most 2), 15.6 mV at delaybuf_0_clk (137.43, 66.42)

Hold buffers fell from 4,785 to 1,693, setup at SS rose from +5.1 to
+12.9 ps and hold at FF stayed at +4.7 ps, but the static drop at the die
centre rose to 2.31%, over the 2% limit, and the worst signal slew to 84% of
its limit. Both misses are listed below with their causes.

SRAM clocks
-----------

The first attempt hung each pin's single BUFx4 straight on the tree net
nearest its target. Every pin chose its gate's output net, up to 141 um
away, and the long wires on that net spread the SS register arrivals of the
domains from 84.5 to 154.1 ps. The second attempt added a tap buffer beside
the tree net's driver, which drives the long wire, and the arrivals spread
98.1 ps again. A probe of its branches on the placement estimate showed
that the BUFx4 at the pin took 70 to 80 ps into the macro clock pin (90 ps
of slew at SS), so the third attempt, the run itself, gave the pin a BUFx12.

Offsets reached, from ``scripts/sram_clock.tcl`` on the final database with
its SPEF (writers' mean late arrival less the pin's late arrival, and the
worst slack at the pin's inputs):

=================== ============ ============ ============ ============ ============
Macro clock pin     Offset SS,   Offset SS,   Offset FF,   Hold FF,     Setup SS,
                    release 1.0  r5           r5           r5           r5
=================== ============ ============ ============ ============ ============
tables, slice 0     -19.8, 23.3  50.9, 50.0   32.3, 31.9   14.7, 13.0   415.2, 415.7
tables, slice 1     -65.1, -65.4 54.7, 50.8   38.1, 34.3   18.0, 14.5   345.7, 400.3
tables, slice 2     6.1, -39.2   40.0, 32.2   21.4, 20.6   12.9, 13.3   263.6, 351.2
tables, slice 3     21.5, -29.6  87.3, 92.1   55.9, 58.5   33.5, 36.4   299.9, 383.3
tables, slice 4     -42.4, 0.7   91.1, 85.7   62.8, 58.8   33.2, 32.6   319.5, 387.6
tables, slice 5     -5.6, -9.0   61.7, 50.7   39.0, 30.0   18.0, 10.9   327.6, 395.9
beam map            -4.4         3.7          1.0          6.5          201.5
FIFO high, w and r  -53.1, -40.4 21.7, 55.0   21.3, 40.0   15.1, 46.2   424.8, 324.7
FIFO low, w and r   -42.3, -31.1 31.2, 56.6   30.3, 41.7   7.9, 45.0    406.4, 325.1
=================== ============ ============ ============ ============ ============

No pin reached the 120 ps aimed at. The gate cluster stands at the die
centre, and a branch cannot arrive earlier than its gate's output plus two
buffers and the wire to the macro. The tables of slices 3 and 4, nearest the
centre, came within 30 ps of it, the outer tables reached 32 to 62 ps, and
the beam map, 128 um from its gate, none. Even so the SRAM inputs' hold at
FF is met with few buffers, and the read paths gained: the FIFO read into
``u_parser.state_q[0]``, release 1.0's worst setup path at +5.1 ps, reads
+30.4 ps, and the worst path is now the port path into
``u_ingress.ready_q`` at +12.9 ps. The worst SRAM input setup is the beam
map's, +201.5 ps against +204.2 ps in release 1.0.

Hold repair
-----------

=============================== ========== ==========
Stage                           release    r5
                                1.0 (r4)
=============================== ========== ==========
hold buffers after the tree     3,386      1,325
inserted on global routes       1,105      47
inserted by the routed repair   6          47
inserted by the second pass                21
final database                  4,785      1,693
=============================== ========== ==========

The stage rows are each stage's own report or log line, and the final row
is ``scripts/hold_buffers``. The r5 stage rows add up to 253 fewer than the
final count, and the difference was not taken apart.

By class of endpoint (``scripts/hold_buffers`` on each final database, with
its parasitics and the activity of its own idle-power check; r4 on release
1.0's final database, which equals r4's, and r3 from the r4 record):

=========================== ======= ======= ======= ============
Class                       r3      r4      r5      r5 area
=========================== ======= ======= ======= ============
SRAM inputs                   2,336   2,374     758   55.3 um2
scan, across clock branches   3,927      35      19    1.4 um2
scan, rest                    1,012   1,342     146   10.6 um2
input ports                     790     791     643   46.9 um2
register to register            204     243     127    9.3 um2
all                           8,269   4,785   1,693  123.4 um2
=========================== ======= ======= ======= ============

The SRAM inputs lost two thirds of their buffers to the clock offset. Of the
758 left, 743 are on data pins. Their distribution over the macros was not
counted. The
scan hops inside a branch fell from 1,342 to 146 with the 5 ps margin on
global routes in place of 14. The port class fell only from 791 to 643,
608 of them from ``in_tdata``, whose zero minimum input delay counts from a
reference register on a gated branch (r4 record). The hold buffers take
44.3 uW of the 29.279 mW of standard-cell power on the workload, against
300.6 uW in r4.

The first final stage read FF hold -0.8 ps at three endpoints
(``u_config.ru_event_q[10]`` SI, ``g_slice[4].u_lane.window[8]`` and
``[11]``). The routed repair had left +5.1 ps, and then split three clock
leaves whose pins were over 55 ps at TT, which moved their registers' clock
edge after the hold repair (design review, H8). A second pass of the routed
repair on the repaired routes, with its own extraction, added 21 hold
buffers and found no clock to edit, and the final stage then read +4.7 ps.
The pass is now part of the flow (``reextract`` and ``refix`` stages of both
designs).

Spare cells
-----------

.. code-block:: text

   groups           88
   registers        9149
   spare area um2   166.80
   worst distance um       16.41 (g_slice\[2\].u_lane.table_write_select_low\[0\]$_SDFF_PP0_)
   beyond 20.0 um          0

The spares are 1,584 cells and 166.8 um2, 1.78% of the cell area, within the
2% allowed. The placement of the final database shows the groups in red
over the lanes, builders and egress, with each unit's cells shaded by their
names or, for gates named by number, by the unit of most of their
neighbours:

.. image:: pictures/placement_r5.png
   :width: 100%

The picture also shows builder registers in the west corners and along the
east edge, away from their slices' channels, where the plan puts them.
This was not taken further in this run.

Static drop
-----------

The highest drop moved from a builder's clock buffer at (161.1, 40.2) um in
release 1.0 (1.65%) to the gate cluster at the die centre (2.31% VDD,
2.23% VSS). The worst VDD point is ``sram_clktap_8`` and its neighbours
``_072706_`` and ``sram_clktap_11``. The seventeen tap buffers stand beside
the gate outputs that they hang on, all in the cluster, and each switches a
wire of up to 140 um every cycle, next to the gates and the root buffers,
which were already the densest load on the grid. The fix is to stand each
tap away from the cluster, toward its macro, so that the cluster keeps only
the taps' inputs. It was not made in this run, because it needs the clock
tree and routing again.

Slew
----

The worst signal slew is 270.1 ps at SS at ``_067900_/B`` (84% of the
320 ps limit, against 255.4 ps and 80% in release 1.0), above the 80% that
this respin was to keep. The routed repair found its net at 270.2 ps and
left it, since a net of one load cannot be split across its loads. A net of
one load needs a repeater on its wire instead, which the routed repair does
not yet place.

Before and after
----------------

================================= ================= =================
Figure                            release 1.0 (r4)  r5
================================= ================= =================
setup, SS (sign-off)              +5.1 ps           +12.9 ps
hold, FF (sign-off)               +4.5 ps           +4.7 ps
hold, TT (sign-off)               +15.6 ps          +10.6 ps
worst slew, signal                255.4 ps          270.1 ps
port skew, SS                     22.7 ps           25.2 ps
clock skew, SS                    62.8 ps           75.1 ps
mean clock arrival, SS            344.0 ps          348.0 ps
mean clock arrival, FF            196.8 ps          199.1 ps
drop VDD, VSS                     1.65%, 1.73%      2.31%, 2.23%
power, workload at TT             110.5 mW          110.8 mW
standard-cell power, workload     28.978 mW         29.279 mW
standard-cell power, idle         2.289 mW          2.296 mW
idle over workload                7.90%             7.84%
insertion, registers, SS          331.3 to 399.2 ps 328.2 to 412.3 ps
insertion, registers, FF          188.1 to 236.7 ps 188.9 to 245.0 ps
insertion, SRAMs, SS              337.6 to 429.9 ps 287.8 to 388.7 ps
insertion, SRAMs, FF              184.5 to 243.7 ps 156.6 to 223.5 ps
placed cells                      64,190            62,684
placed cells without spares       64,106            61,100
spare cells                       84                1,584
cell area                         9,428.2 um2       9,376.2 um2
wire length                       512.7 mm          510.8 mm
utilization                       56.3%             56.2%
================================= ================= =================

Sign-off figures are from its report of each run, the standard-cell power
from the own idle-power check at TT, and the insertion delays from the own
clock report, both on each run's final database. The skew and mean arrival
rows are sign-off's, which count registers only.

Targets of the respin
---------------------

=================================== ================= =================
Target                              Bound             r5
=================================== ================= =================
hold buffers                        at most 2,390     1,693, met
setup at SS                         at least +5 ps    +12.9 ps, met
hold at FF                          at least +4 ps    +4.7 ps, met
worst slew                          at most 256 ps    270.1 ps, missed
static drop, each rail              at most 1.75%     2.31%, 2.23%, missed
spare cells                         at most 2% area   1.78%, met
every register within 20 um         16.4 um worst     met
=================================== ================= =================

The two misses are the first attempt at each. Not run on r5: the ECO
(run e3), the own checks beyond those named here, and the release bars.

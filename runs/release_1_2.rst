Release 1.2: the designs on the repaired RTL, from a clean checkout
===================================================================

Release 1.2 lays out the frozen and ECO designs again on the RTL with the
beam-map clock and reset-length repairs (``doc/design_review.rst``,
T1 and T2), with the tree stage's rail-end rule of b62cbbb and the ECO
route's second session of 279552c. Both pass sign-off. The metal ECO
design's map stage missed its setup margin, so that design was not laid
out. Run r7 had left the frozen design one
check short, static drop on VSS at 2.159% (``runs/r7_reset_repair.rst``).

Its commit is 1e8ea82 (tag v1.2). Commit 0480c03 was cloned into a new folder whose ``build`` link pointed to
an empty cache folder, and ``make signoff THREADS=8`` started from synthesis
at 10:56. At 14:48, after the frozen design's sign-off, the clone was
fast-forwarded to 1e8ea82, which only drops the VSS row from
``signoff/pending``. No stage reads that file. The ECO's patch stage gave
the 930 cells of the committed ``signoff/cps_eco.frozen.toml``, so the table
did not change. Make ended with status 2 at 16:23, because of the frozen
design's sign-off in the make run and the metal ECO's map stage (below).

Frozen design
-------------

Synthesis and placement gave r7's netlist and placement (58,310 cells,
placement estimate +14.3 ps). The tree stage moved the same 85 buffers as
the probe of the rail-end rule. The routed repair's first session stopped
with DRT-1231, and its second session routed again the nets of the flop
named and of its neighbours:

.. code-block:: text

   [ERROR DRT-1231] Pin g_slice\[4\].u_builder.slot_data\[241\]$_DFFE_PP_/SI does not have access point

   after, extracted parasitics and estimates on the new nets
   FF             205.6           0.0          5.0          0.0
   SS              10.1           0.0         18.9          0.0
   TT             157.1           0.0         10.3          0.0
   new cells               86
   nets routed again       2285
   router violations       0

The sign-off command in the make run failed only because the VSS row still
stood in ``signoff/pending`` while the drop passed:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1056 s
         fail pending/drop/VSS: nothing fails under the pending row cps:ir:drop/VSS: remove the row
   SIGNOFF FAIL cps (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults

With the row removed, the record run passed (below). VSS reads 1.99%
(13.94 mV) and VDD 1.75%. The spot of r7 at (73.5, 21.6) um no longer
appears among the worst points. The worst VSS point is now r7's second one,
three large clock cells on one rail near the die centre (``clkbuf_3_5_0_clk_regs``,
``clkload4`` and ``place6236`` at x = 140 to 141.5 um, y = 54.0 um), midway
between the VSS straps at x = 128.1 and 152.3 um. Only 0.06 mV is left
there (below, under Weaknesses).

ECO design
----------

The patch stage used 137 spare gates (worst 10.00 um from its cone cell,
6.09 um mean), added 1,304 cells, removed 930 frozen cells, moved none, and
left 1,900 nets to route again, with SS setup +3.1 ps on the placement
estimate before and after repair. Its route ran in one session without
DRT-1231. The routed repair placed 2 and then 5 hold buffers (49 and 139
nets routed again, no router violation), and the final stage read SS setup
+10.2 ps, FF hold +3.8 ps and TT hold +9.2 ps.

The make run's sign-off of the ECO design passed, after its frozen-table
check:

.. code-block:: text

   eco_frozen_table: 930 cells, written to build/cps_eco/patch/frozen.toml
   SIGNOFF PASS cps_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off command counts 1,311 cells added and 3,115 nets routed again
(goals at most 1,800 and 4,000), and no frozen pin, outline or placement
change.

Metal ECO design
----------------

The metal ECO's map stage stopped on the ECO design's final database:

.. code-block:: text

   setup at SS, placement estimate, ps
   register                           before      after
   g_slice[0].u_lane.clip_live           114.2       -6.5
   g_slice[1].u_lane.clip_live            87.1       42.6
   g_slice[2].u_lane.clip_live           126.1      -27.6
   g_slice[3].u_lane.clip_live           137.1      105.1
   g_slice[4].u_lane.clip_live            66.0        8.9
   g_slice[5].u_lane.clip_live           143.9      -59.1

   Error: metal_map.tcl, 763 setup below 25.0 ps on the estimate at g_slice[0].u_lane.clip_live, g_slice[2].u_lane.clip_live, g_slice[4].u_lane.clip_live, g_slice[5].u_lane.clip_live

The stage mapped the same 72 gates as run m2, but from spare groups up to
19.9 um from the cone (8.5 um mean), against at most 16.4 um in m2. The ECO
now uses 137 spare gates where release 1.1's used 103, and it takes all 30
of the gates in reach of lane 0, so the metal ECO's gates of lanes 0, 2, 4
and 5 come from groups farther away, and a chain of them through the
``clip_live`` logic misses the stage's 25 ps margin. Why the ECO takes 34
more spare gates than in release 1.1 on the same patch was not looked into.
The miss stands in ``signoff/pending`` (``metal_map``), and the metal ECO
design is not laid out on the repaired RTL. Its views, sign-off and own
checks did not run.

Stage times
-----------

Times are the end of each stage on 8 threads, from the dates of the files it
wrote. The sign-off record and release runs of the frozen design (6 threads
each) ran beside the ECO's stages.

================================= ======== ======= ======================================
Stage                             Ends at  Minutes Note
================================= ======== ======= ======================================
synthesis, floorplan, grid        10:57:49     1.7
placement with scan and spares    11:06:53     9.1
clock tree                        11:10:49     3.9 85 tree buffers moved in from rail ends
routing                           12:27:21    76.5 no overflow, 0 router violations
extraction, routed repair         13:40:38    73.3 two sessions, DRT-1231 in the first
second extraction and repair      14:13:23    32.8 6 hold buffers
final                             14:14:49     1.4
views                             14:21:03     6.2
ECO synthesis, cones, patch       14:18:19     3.5 beside the frozen views
ECO routing                       14:50:02    31.7 1,900 nets routed again
ECO extraction, routed repair     15:24:44    34.7 2 hold buffers
ECO second extraction, repair     15:56:55    32.2 5 hold buffers
ECO final, views                  16:04:33     7.6
metal ECO cones, map              16:02         2  stopped below the setup margin
sign-off cps                      14:36:34    19.2 failed on the pending row only
sign-off cps_eco                  16:22:40    21.3 passed
================================= ======== ======= ======================================

Sign-off
--------

The sign-off command was also run on each design from the same checkout on
the same build folder, once with ``--record``, which wrote the figures into
``runs/signoff.csv``, and then with ``--release``, the release bars, which
compare the figures with that record and allow no open item:

.. code-block:: text

   record   SIGNOFF PASS cps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   release  SIGNOFF PASS cps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   record   SIGNOFF PASS cps_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   release  SIGNOFF PASS cps_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen design's record run ended at 15:13 and its release run at
15:46. The ECO's two runs ran side by side, the record run writing
``runs/signoff.csv`` at 16:34:46 and the release run, whose ``record``
check passed 18 of 18 items against those rows, ending at 16:48:42. Every
pending row is of the metal ECO design, which these runs do not read.

Figures
-------

From the sign-off record runs and the own checks of this build, against run
r7 (``runs/r7_reset_repair.rst``).

======================================= ================ ================ ================
Figure                                  Run r7, frozen   Frozen           ECO
======================================= ================ ================ ================
setup, func, SS                         +23.569 ps       +10.116 ps       +10.195 ps
hold, func, FF                          +2.770 ps        +3.219 ps        +3.825 ps
hold, func, TT                          +10.506 ps       +8.794 ps        +9.249 ps
worst slew                              255.6 ps         254.6 ps         254.6 ps
static drop VDD, VSS                    1.71%, 2.159%    1.75%, 1.99%     1.75%, 1.99%
power, workload                         110.8 mW         110.9 mW         110.9 mW
idle over workload (TT, own check)      7.98%            7.99%            7.99%
synthesized, placed cells               58,310, 62,461   58,310, 62,590   58,491, 62,971
SLVT share                              0.22%            0.22%            0.22%
utilization                             56.1%            56.1%            56.2%
scan chains                             8 x 1,471        8 x 1,471        8 x 1,471
clock pin slew (TT)                     41.2 ps          46.8 ps          46.8 ps
register insertion at SS, own check     not read         341.8 to 424.1   342.2 to 424.2
coverage, lines and branches            99.77%, 99.13%   99.77%, 99.13%   99.77%, 99.14%
mutants, all and control                29/30, 19/20     29/30, 19/20     29/30, 19/20
router violations, DRC                  0, 0             0, 0             0, 0
======================================= ================ ================ ================

The tree rule costs about 13 ps of setup at SS against r7 and adds 6 ps to
the mean register insertion, and the drop at r7's spot is gone.

Weaknesses
----------

* The VSS drop of the frozen design reads 1.99% (13.94 mV) at
  ``clkbuf_3_5_0_clk_regs``, ``clkload4`` and ``place6236``, on one rail
  midway between the VSS straps at x = 128.1 and 152.3 um, with 0.06 mV
  left. The rail-end rule moves only buffers that stand outside a segment's
  outermost straps. A probe of a wider rule, which moves every tree buffer
  that drives no register to within 5 um of a strap of each supply wherever
  it stands in its segment, on this run's placement (OpenROAD's static
  analysis of the tree database, plain default activity, relative figures
  only) moved 182 buffers in place of 85, took that spot from 12.66 to
  10.79 mV, and gave SS setup +14.7 ps after the tree stage (+4.1 with the
  present rule), 82.1 ps register arrival spread at SS (84.6) and the same
  53.2 ps clock pin slew. It raised the probe's die worst point, at hold
  buffers beside the beam map's halo, from 16.67 to 17.37 mV, where the
  sign-off map with the workload's activity had nothing over 13 mV. It was
  not routed, and is not in the flow.
* FF hold is +3.2 ps on the frozen design, below the +4 ps aim of release
  1.1's respin.
* The metal ECO design is not laid out on the repaired RTL (above).

What was not run
----------------

* The metal ECO's stages after the map, its views, sign-off and own checks.
* The hold buffer breakdown (``scripts/hold_buffers``), which is no sign-off
  check.

Run r7: the frozen design on the repaired RTL
=============================================

Run r7 rebuilt the frozen design from synthesis on the RTL with the two
repairs of commit a599740 and the port register of 731c44b, and started the
ECO stages on its final database (run e4, below). Commit 731c44b was cloned
into a new folder whose ``build`` link pointed to an empty cache folder, and
``make signoff THREADS=8`` started at 04:59. At 06:40, during the routed
repair, the clone was fast-forwarded to 18ae97a, which adds the new tests to
the bench and the free-clock checks to ``cps_top``. No stage of the frozen
design reads the bench, and the synthesized netlist with those checks is
byte for byte that of 731c44b (sha256 7ab43559...), so the layout is that of
18ae97a. The sign-off command then ran with 18ae97a's bench.

The frozen design met timing and every sign-off check but one. Static drop
on VSS reads 2.159% against the 2% limit, at one spot (below).

Repairs
-------

* Beam map clock (fault T1 of the design review). The parser now raises
  ``section_high_next`` in the cycle before it reads a high section, and the
  beam map requests its clock from it, so the SRAM reads the row of a section
  whose beat has an empty low half.
* Reset length (fault T2). ``cps_reset_sync`` holds ``reset`` for two edges
  after the synchronized pin is released, so every pulse gives at least three
  reset edges, and the port gates are closed until reset ends.

The first placement of the repair, on a599740, read -21.2 ps at
``eg_tvalid`` on the placement estimate, because ``reset_early`` was the OR of
two registers ahead of the east port gate:

.. code-block:: text

   Startpoint: u_reset_sync.reset_q$_DFF_P_
   Endpoint: eg_tvalid (output port clocked by clk)
      97.5   97.5 v u_reset_sync.reset_q$_DFF_P_/QN (DFFHQNx3_ASAP7_75t_L)
      42.5  140.0 ^ _061826_/Y (NAND2x1_ASAP7_75t_R)
     144.6  336.1 v _097766_/Y (NOR2x1_ASAP7_75t_R)
                    -21.2   slack (VIOLATED)

Commit 731c44b makes ``reset_early`` a register of its own with the same
value, and placement then read +14.3 ps. The scan swap of the floorplan stage
had stopped the run before that on the first commit, since it traced rst_n
through buffers only and the OR gate ahead of ``reset_q`` broke the trace
(3ab059d finds the synchronizer's flops by name).

Stage times
-----------

Times are the end of each stage on 8 threads, from the dates of the files it
wrote. Four bench helpers ran beside it on up to 4 threads each, which slowed
detailed routing against release 1.1 (51 minutes).

================================= ======== ======= ===============================
Stage                             Ends at  Minutes Note
================================= ======== ======= ===============================
synthesis, floorplan, grid        05:00:49     1.5
placement with scan and spares    05:11:44    10.9 +14.3 ps on the estimate
clock tree                        05:15:54     4.2
routing                           06:30:48    74.9 no overflow, 9 router passes
extraction, routed repair         07:10:29    39.7 78 hold buffers, 17 slew splits
second extraction and repair      07:45:32    35.0 6 hold buffers, no DRT-1231
final                             07:47:13     1.7
views                             07:53:45     6.5
sign-off cps                      08:10:44    23.0 with the own checks beside it
================================= ======== ======= ===============================

Routed repair
-------------

.. code-block:: text

   first pass, before          second pass, after
   FF   205.1  ... -7.3        FF   205.5  ...  5.0
   SS    24.5  ... -0.1        SS    24.1  ... 20.5
   TT   158.3  ... -2.0        TT   158.3  ... 10.8
   nets routed again 2635      nets routed again 178
   router violations 0         router violations 0

The final stage, which times each corner in a session of its own, read SS
setup +23.6 ps, FF hold +2.8 ps and TT hold +10.5 ps. The worst hold path
runs from ``sym_num[3]`` to ``u_symbol_timer.tick_symbol[3]``, a port path
that the second pass's estimate on the new nets had put at +5 ps.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL cps (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  ir           1 of 2 items passed, 1081 s
         fail drop/VSS: 2.159 % (at most 2), 15.1 mV at clkbuf_3_0_0_g_slice[3].u_builder.clk (73.494, 21.6)
   PASS  record       18 of 18 items passed, 0 s
   6 passed, 0 failed

Only 8 points of the VSS map read over 14 mV, all between x = 73.0 and
74.3 um at y = 21.6 um. Two clock buffers of builder 3's tree,
``clkbuf_1_0_0`` and ``clkbuf_3_0_0``, stand one above the other on rows 71
and 72, which share that VSS rail, both at the left end of their rows beside
a table macro. Release 1.1 read 1.54% on the same grid, with no clock buffer
there. The miss stands in ``signoff/pending`` until a run with a fix passes.

The rows there are cut by the table macro's 5 um pin halo into a 21.6 um
segment (x 72.95 to 94.55 um) that one M9 pair crosses, VDD at 82.4 and VSS
at 85.2 um, so the VSS rail at y = 21.6 um is fed from one via stack 12.2 um
from the row end. The tree builder had put both buffers over the halo at
x = 68.3 um, and legalization moved them to the nearest sites, the row end.
Together they draw 49 uA there, 84% of the current of the rail left of the
stack. The next worst VSS point, 13.97 mV (1.996%), is a clump of three
level-3 tree buffers on one rail at (141.4, 54.0) um.

Commit b62cbbb adds a rule to the tree stage. Every tree buffer that drives
no register and stands between a row segment's end and the outermost M9
strap of either supply in that segment, or off the rows, is moved inward
until both straps are within 5 um, before the stage's legalization. A probe
of it on r7's placement, with OpenROAD's static analysis of the tree
database (the M9 pin shapes as sources, plain default activity, the plan's
SRAM power, so relative figures only), gave:

================================== ============ ============
Tree stage, r7's placement         731c44b      b62cbbb
================================== ============ ============
VSS at the spot, worst             15.91 mV     10.29 mV
VDD at the spot, worst             10.00 mV     8.67 mV
die worst VSS, VDD                 16.70, 18.68 16.67, 18.64
buffers moved                      0            85
SS register arrival, mean, spread  421.1, 73.0  437.0, 84.6
FF register arrival spread         43.1 ps      55.7 ps
clock pin slew at SS               53.2 ps      53.2 ps
hold buffers of the stage          1,047        1,083
SS setup, FF hold after the stage  -4.1, -11.5  +4.1, 0.0
================================== ============ ============

The probe's die worst points lie elsewhere (hold buffers at a row end beside
the beam map's halo), where the sign-off map, with the workload's activity,
had none over 14 mV. A first form of the rule that also moved leaf buffers
(386 of them) raised the clock pin slew to 74.9 ps, over the 60 ps of the
plan, and was dropped. A run of the tree and routing stages with the rule, on r7's placement
(commit 9687201, 6 threads), reached global route with no overflow and its
repair at SS setup +4.4 ps and FF hold +5.1 ps on the estimate, against
-0.9 ps and +5.0 ps in r7 at the same point. Its detailed routing was still
running when this record was written, so the rule has not been routed to
the end or signed off. It adds
about 16 ps to the mean arrival and 12 ps to the spread, which the port
budgets and the SRAM clock offsets, both counted from the tree, must still
take in a routed run.

Figures
-------

From the sign-off command's report and the own checks of this run, against
release 1.1's frozen design (``runs/release_1_1.rst``).

======================================= ================ ================
Figure                                  Release 1.1      Run r7
======================================= ================ ================
setup, func, SS                         +12.450 ps       +23.569 ps
hold, func, FF                          +4.769 ps        +2.770 ps
hold, func, TT                          +10.979 ps       +10.506 ps
worst slew                              255.2 ps         255.6 ps
static drop VDD, VSS                    1.58%, 1.54%     1.71%, 2.159%
power, workload                         110.9 mW         110.8 mW
idle over workload (TT, own check)      7.87%            7.98%
synthesized, placed cells               58,388, 62,625   58,310, 62,461
SLVT share                              0.22%            0.22%
utilization                             56.2%            56.1%
scan chains                             8 x 1,471        8 x 1,471
clock pin slew (TT)                     37.4 ps          41.2 ps
coverage, lines and branches            99.76%, 99.13%   99.77%, 99.13%
mutants, all and control                29/30, 19/20     29/30, 19/20
router violations, DRC                  0, 0             0, 0
======================================= ================ ================

The VDD figure is the analysis log's (``Percentage drop  : 1.71 %``), since
the check's summary line names only the failing rail.

Run e4: the ECO on r7, started
------------------------------

The ECO's patch stage stopped in its timing repair on r7's final database:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_062073_/A1' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _000942_

Every frozen cell is dont_touch during that repair, and the repair raised an
error where it should have passed over the move. Commit 2ea77b1 runs the
repair once more without buffering when it stops with RSZ-3006. The stage
then passed: 137 spare gates used (worst 10.00 um from its cone cell), 1,304
cells added, 930 frozen cells removed, 1,900 nets to route again, and SS
setup +2.4 ps on the placement estimate before and after repair. The
committed ``signoff/cps_eco.frozen.toml`` is the table of that stage's list
(930 cells).

The ECO's route stage then stopped in the router's first rip-up pass:

.. code-block:: text

   [ERROR DRT-1231] Pin g_slice\[1\].u_lane.capture_section\[54\]$_DFF_P_/SE does not have access point

As in the routed repair of r6 and release 1.1, a changed cell beside an old
wire left a pin of an unchanged flop without access. Commit 279552c gives the
ECO's route stage the same second session as the routed repair: the nets of
the cells named and of their neighbours are routed again with the changed
nets (1,951 nets here). That session was started by hand on e4's patch
database, with the first session's log, in place of the make rule it adds.
It was still routing when this record was written. The metal ECO stages were not reached,
so neither the ECO nor the metal ECO design has been laid out on the
repaired RTL.

What was not run
----------------

* A routed run with the tree rule of b62cbbb, and the sign-off of the ECO
  and metal ECO designs on the repaired RTL.
* The release bars.
* The hold buffer breakdown (``scripts/hold_buffers``), which is no sign-off
  check.

Release 1.1: respin of the frozen RTL, both designs from a clean checkout
=========================================================================

Release 1.1 is the base-layer respin of the frozen RTL that runs r5, r6 and
e3 prepared: SRAM clock pins placed ahead of their writers, hold margins by
class of endpoint, spare groups within 20 um of every lane, builder and
egress register, and the ECO's frozen table written from the patch stage's
own list. Its commit is 8bc6671 (tag v1.1).

Commit 5c2e565 was cloned into a new folder whose ``build`` link pointed to
an empty cache folder, and ``make signoff THREADS=8`` started from synthesis
at 06:52. During detailed routing the clone was fast-forwarded to a831199,
whose only flow change is the slew rule of the routed repair (below), and
at the end of the frozen design's views to 8bc6671, which empties the
pending list. The routed repair read its script first at 07:59, after the
first fast-forward. Every stage hashes the content of its inputs, and no
stage before the routed repair reads the changed script, so the build is
that of a clean checkout of 8bc6671. Synthesis, placement, clock tree and
routing gave the databases of run r6 byte for byte (sha256 of the synthesized
netlist and of the floorplan, placement, tree and routing databases).

Make then ran the sign-off command and the six own checks on each design,
and ended with exit status 0 at 12:27:37, after 5 hours 36 minutes:

.. code-block:: text

   SIGNOFF PASS cps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   6 passed, 0 failed
   eco_frozen_table: 927 cells, written to build/cps_eco/patch/frozen.toml
   SIGNOFF PASS cps_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   6 passed, 0 failed
   test ! -e build/cps/signoff.failed

The frozen table written from the patch stage's list equals the committed
``signoff/cps_eco.frozen.toml``, or make would have stopped before the ECO's
sign-off. Both pending lists are empty.

The sign-off command was also run on each design from a second checkout of
8bc6671 on the same build folder: once with ``--record``, which wrote the
figures below into ``runs/signoff.csv``, and then with ``--release``, the
release bars, which compare the figures with that record and allow no open
item.

.. code-block:: text

   record   SIGNOFF PASS cps: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   release  SIGNOFF PASS cps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   record   SIGNOFF PASS cps_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   release  SIGNOFF PASS cps_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each release run's ``record`` check passed 18 of 18 items against the
figures that its record run had just written. The two runs of the ECO ran
side by side on 7 threads each, and the record run wrote the file 12 s
before the release run compared with it.

Stage times
-----------

Times are the end of each stage on 8 threads, from the dates of the files it
wrote.

=============================== ======== ======= =================================
Stage                           Ends at  Minutes Note
=============================== ======== ======= =================================
synthesis, floorplan, grid      06:53:23     1.3
placement with scan and spares  07:01:08     7.8
clock tree                      07:04:25     3.3
routing                         07:58:28    54.1 detailed routing 51 minutes
extraction, routed repair       08:33:46    35.3
second extraction and repair    09:33:53    60.1 two sessions, DRT-1231 in the first
final                           09:35:32     1.7
views                           09:42:29     6.9
ECO synthesis, cones, patch     09:44:12     1.7
ECO routing                     10:15:35    31.4 1,843 nets routed again
ECO extraction, routed repair   10:49:42    34.1 2 hold buffers
ECO second extraction, repair   11:23:32    33.8 1 hold buffer
ECO final, views                11:32:56     9.4
sign-off cps                    11:50:41    17.8
own checks cps                  11:58:32     7.9 with the ECO's frozen table
sign-off cps_eco                12:18:55    20.4
own checks cps_eco              12:27:37     8.7
=============================== ======== ======= =================================

Routed repair
-------------

The first pass split 17 signal nets over 80% of the Liberty slew limit,
placed 46 hold buffers and split three clock leaves, as in r6, and routed
clean. One net differs from r6. The net ``_027106_`` is driven by an
AO21x1 that stands 56 um from both of its loads, which lie within 6 um of
each other. Run r6 moved the farther load to a buffer placed at that load,
which left the long wire on the AO21x1, and the net read 257.3 ps (80.4%)
at the sign-off command. The repair now gives a net of up to four loads
that all lie farther from the driver than their box is long one repeater
halfway to their centre, taking every load. A first form of the rule,
committed in 5c2e565, took every load of 50 to 78-load nets onto one BUFx4
in a trial of the split decisions on r6's routed database, and a831199
narrowed it before the run reached the repair. The trial on the same
database gave the final rule's decisions: the 16 other nets split as in r6,
and ``_027106_`` took its repeater at (32.3, 75.1) um.

The second pass, on the repaired routes extracted again, found FF hold
-0.2 ps, placed 20 hold buffers and split one more net (``_029847_``,
257.4 ps). Its route stopped in the third rip-up pass at the same unchanged
scan flop as in r6:

.. code-block:: text

   [ERROR DRT-1231] Pin g_slice\[4\].u_builder.bitmap\[1\]\[58\]$_SDFFCE_PN0P_/SE does not have access point

Make then ran the stage again in a new session with that pin named, as
commit 2412430 provides. This is the first run of that rule end to end. It
routed again the nets of 407 neighbour cells (849 nets) and ended with no
violation after five passes:

.. code-block:: text

   after, extracted parasitics and estimates on the new nets
   FF             186.0           0.0          5.0          0.0
   SS              13.5           0.0         19.6          0.0
   TT             135.1           0.0         10.9          0.0
   cells without access    1
   nets routed again       849
   router violations       0

The ECO's first routed repair pass read FF hold -6.1 ps at two endpoints on
the patched routes, placed two hold buffers and routed 77 nets again without
violation. Its second pass found one endpoint just under the 5 ps margin and
placed one more buffer. Each pass took 34 minutes for 77 nets, nearly all of
it in the detailed router, which walks the whole die even in an incremental
run. The ECO's final stage read SS setup +16.1 ps, FF hold +5.1 ps and TT
hold +11.0 ps.

Respin targets
--------------

The targets of the respin, on the frozen design's sign-off record run and
its own checks:

================================ ================= ============== ============== ====
Target                           Bound             Release 1.0    Release 1.1    Met
================================ ================= ============== ============== ====
hold buffers                     at most 2,390     4,785          1,634          yes
setup at SS                      at least +5 ps    +5.1 ps        +12.5 ps       yes
hold at FF                       at least +4 ps    +4.5 ps        +4.8 ps        yes
worst slew                       at most 80%       79.8%          79.8%          yes
                                 (256 ps)          (255.4 ps)     (255.2 ps)
static drop, each rail           at most 1.75%     1.65%, 1.73%   1.58%, 1.54%   yes
spare cells                      at most 2% of     84 cells       1.78%          yes
                                 cell area                        (166.8 um2)
spare group near each lane,      within 20 um      none within    16.41 um       yes
builder and egress register                        20 um of e2's  worst
                                                   cone
================================ ================= ============== ============== ====

Hold buffers by class of endpoint, from ``scripts/hold_buffers`` on the
final database with its TT and FF parasitics and the activity of its own
idle-power check (r3, r4 and r5 from their records):

=========================== ======= ======= ======= ============= ============
Class                       r3      r4, 1.0 r5      release 1.1   1.1 area
=========================== ======= ======= ======= ============= ============
SRAM inputs                   2,336   2,374     758           714   52.1 um2
scan, across clock branches   3,927      35      19            20    1.5 um2
scan, rest                    1,012   1,342     146           134    9.8 um2
input ports                     790     791     643           640   46.7 um2
register to register            204     243     127           126    9.2 um2
all                           8,269   4,785   1,693         1,634  119.1 um2
=========================== ======= ======= ======= ============= ============

.. code-block:: text

   hold_buffers: 1634 hold buffers among 62625 standard cells of 9371.8 um2
   hold_buffers: SRAM inputs, address: 9 buffers
   hold_buffers: SRAM inputs, data: 701 buffers
   hold_buffers: SRAM inputs, enable: 4 buffers
   hold_buffers: ports, from in_tdata: 608 buffers

The hold buffers are 1.27% of the cell area and take 41.0 uW of the
29.259 mW of standard-cell power on the workload at TT. The stage logs
count 1,182 at the clock tree, 97 at global route and 46 and 20 in the two
routed repair passes, 1,345 in all, which is 289 fewer than the final count.
The difference was not taken apart (r5 showed 253). The script also finds
218 buffers whose worst path would keep 5 ps of FF slack without them, 93
of them behind the input ports. They were left in place, since a removal
on the routed database is an ECO of its own.

Figures
-------

From the sign-off command's reports of the record runs and the own checks
of the make run (clock insertion from the own clock report), against
release 1.0. A blank was not measured in that release's record.

====================================== ============== ============== ============== ==============
Figure                                 cps 1.0        cps 1.1        cps_eco 1.0    cps_eco 1.1
====================================== ============== ============== ============== ==============
setup, func, SS                        +5.120 ps      +12.450 ps     +5.545 ps      +16.097 ps
hold, func, FF                         +4.542 ps      +4.769 ps      +5.381 ps      +5.080 ps
hold, func, TT                         +15.623 ps     +10.979 ps     +15.057 ps     +10.979 ps
setup, shift, SS                       +5,458 ps      +5,451 ps                     +5,455 ps
worst slew (limit 320 ps)              255.4 ps       255.2 ps       260.6 ps       255.2 ps
worst capacitance (limit 23.04 fF)                    14.0 fF                       14.0 fF
port skew, SS (limit 47.1 ps)          22.7 ps        26.1 ps        23.1 ps        26.8 ps
clock pin slew, TT (limit 60 ps)       34.3 ps        37.4 ps        34.3 ps        37.4 ps
clock insertion, registers, SS         331 to 399 ps  336 to 419 ps  332 to 398 ps  335 to 420 ps
clock insertion, registers, FF         188 to 237 ps  192 to 248 ps                 191 to 249 ps
clock insertion, SRAMs, SS, mean       385.1 ps       316.0 ps                      315.9 ps
static drop VDD, VSS (limit 2%)        1.648%, 1.726% 1.578%, 1.539% 1.648%, 1.726% 1.577%, 1.539%
power, workload at TT                  110.5 mW       110.8 mW       110.5 mW       110.8 mW
standard cells, workload at TT         28.978 mW      29.259 mW      28.989 mW      29.274 mW
idle over workload (limit 15%)         7.90%          7.87%          7.90%          7.87%
overlap rate (limit 3.06 cycles)       3.0514         3.0514         3.0514         3.0514
SLVT share (limit 32%)                 0.21%          0.22%          0.21%          0.22%
cells, synthesized                     58,388         58,388         58,350         58,350
cells, placed                          64,190         62,625         64,660         62,990
spare cells                            84             1,584          84             1,584
cell area                              9,428.2 um2    9,371.8 um2    9,473.2 um2    9,406.1 um2
utilization of the core                56.32%         56.16%         56.45%         56.26%
wire length                            512,745 um     510,003 um     516,271 um     514,892 um
scan                                   8 x 1,471      8 x 1,471      8 x 1,471      8 x 1,471
coverage, lines and branches           99.762%,       99.762%,       99.763%,       99.763%,
                                       99.13%         99.13%         99.135%        99.135%
mutants, all and control               29/30, 19/20   29/30, 19/20   29/30, 19/20   29/30, 19/20
DRC, LVS, router violations            pass, 0        pass, 0        pass, 0        pass, 0
ECO cells added (limit 1,800)                                        1,397          1,292
ECO spare gates used                                                 0              103
ECO cells removed, moved, resized                                    927, 0, 0      927, 0, 0
ECO nets routed again (limit 4,000)                                  2,931          3,032
====================================== ============== ============== ============== ==============

The admission limits (10 edges from acceptance to table write, 9 from tick
to first egress beat) are held by the ``admission`` bench run of both
designs, which passed in each sign-off run. Release 1.0 had six spare
groups of 14 cells, one at the middle of each lane.

The worst setup path of both designs is now the west port path from
``in_tdata[12]`` to ``u_ingress.ready_q``. The FIFO read into
``u_parser.state_q[0]``, release 1.0's worst path, gained about 32 ps from
the earlier SRAM clock and reads +37.0 ps in the final stage's path report.
The worst FF hold path of the frozen design runs from
``u_parser.parsed_section[11]`` to ``u_beam_map.bcast_section[11]``, and
the tightest SRAM input, the beam map's ``wd_in[13]``, keeps +4.9 ps. TT
hold fell from +15.6 to +11.0 ps. The repair on global routes now keeps
5 ps of hold margin on every endpoint but the SRAM inputs, where release
1.0 kept 14 ps on all, and TT hold follows the smaller margin.

Not run or noted
----------------

* The clone was fast-forwarded twice during the run, as described above.
  Both later commits change no input of a stage that had already run.
* Equivalence compared the netlists with ``scan_en`` = 0 only, and left the
  ``scan_out`` ports out. The scan paths were exercised only by the own
  scan shift simulation.
* The ECO's bench leaves out the second random seed of the frozen bench to
  make room for its ``full_carrier`` run (plan, ECO bench).
* Two mutants survive in each design, the same two as in release 1.0 (README).
* Every figure that touches an SRAM is an estimate, because the macros have
  typical timing views only (derated by 10%) and no layout.
* The 218 hold buffers that the breakdown finds surplus were left in
  place.
* The ECO's routed repair takes 34 minutes a pass for 77 nets, because the
  incremental detailed route walks the whole die.
* The frozen check does not see a frozen cell resized in place by a later
  stage, and the spare match of the patch stage ignores the threshold
  voltage of a cone cell, so a spare gate is always RVT.
* The rule that every lane, builder and arbiter register has a spare group
  within 20 um is reported by the final stage (worst 16.41 um, none beyond
  20 um), not enforced by it.
* The stage logs' hold-buffer counts add up to 289 fewer than the final
  breakdown, and the difference was not taken apart.

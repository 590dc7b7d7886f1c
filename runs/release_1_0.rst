Release 1.0: both designs from a clean checkout
===============================================

Release 1.0 is commit 0ae8adf. It was cloned into a new folder whose
``build`` link pointed to an empty cache folder, and ``make signoff
THREADS=8`` rebuilt the frozen design from RTL to its hand-off views, ran
the ECO stages on that frozen database to the ECO's views, and then ran the
sign-off command and the six own checks on each design. Make ended with exit
status 0 after 3 hours 20 minutes.

.. code-block:: text

   SIGNOFF PASS cps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   6 passed, 0 failed
   SIGNOFF PASS cps_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   6 passed, 0 failed
   test ! -e build/cps/signoff.failed

Both pending lists are empty. The ``record`` check of each run (18 of 18
items) found the main figures within 2% of ``runs/signoff.csv``, which holds
the figures of runs r4 and e2, so the release was run without ``--record``
and the file is unchanged. The release bars (``signoff run --release``) were
not applied.

Stage times
-----------

Times are the end of each stage on 8 threads, from the dates of the files it
wrote.

=========================== ======== ======= ==============================
Stage                       Ends at  Minutes Note
=========================== ======== ======= ==============================
synthesis, floorplan, grid  09:22:36     1.2
placement with scan         09:29:20     6.7
clock tree                  09:32:12     2.9
routing                     10:28:30    56.3 most of it detailed routing
extraction, routed repair   10:53:47    25.3
final, views                11:00:11     6.4
ECO synthesis, cones, patch 11:01:29     1.3
ECO routing                 11:26:09    24.7
ECO repair, final, views    11:56:30    30.4
sign-off cps                12:11:19    14.8
own checks cps              12:17:38     6.3
sign-off cps_eco            12:33:40    16.0
own checks cps_eco          12:40:55     7.3
=========================== ======== ======= ==============================

Reproduction
------------

The rebuild gave the databases of runs r4 and e2 byte for byte. The sha256
of each of these files equals that of the same file of r4 or e2:
the synthesized netlists of both designs, the placed, routed, repaired and
final databases of the frozen design, the ECO's patched, routed, repaired
and final databases, and the Liberty views of both designs that were compared
(``cps_SS.lib`` of the frozen design, ``cps_FF.lib`` of the ECO). The SPEF
files of the extraction and final stages of both designs differ only in
their ``*DATE`` line. The GDS files differ in 930 and
948 bytes, and a record-by-record comparison that leaves out the BGNLIB and
BGNSTR records, which carry the write date, found them equal.

This settles what run e2's record left open. The routed repair script
changed twice after r4's frozen database was built (unused names for split
cells, and resized cells free to move in legalization), and neither change
alters the frozen build, since its repair stage writes exactly r4's
database. The ECO stages run by make give exactly the databases of e2,
whose stages were run by hand with the same commands.

Figures
-------

From the sign-off command's reports and the own checks of this run.

============================== ====================== ======================
Figure                         cps (frozen)           cps_eco
============================== ====================== ======================
setup, func, SS                +5.120 ps              +5.545 ps
hold, func, FF                 +4.542 ps              +5.381 ps
hold, func, TT                 +15.623 ps             +15.057 ps
worst slew (limit 320 ps)      255.4 ps at FF         260.6 ps at SS
port skew, SS (limit 47.1 ps)  22.7 ps                23.1 ps
clock pin slew, TT             34.3 ps                34.3 ps
static drop VDD, VSS           1.648%, 1.726%         1.648%, 1.726%
power, workload at TT          110.5 mW               110.5 mW
overlap rate                   3.0514 cycles          3.0514 cycles
idle over workload             7.90%                  7.90%
SLVT share                     0.21%                  0.21%
cells, placed                  64,190                 64,660
utilization of the core        56.32%                 56.45%
scan                           8 x 1,471 flops        8 x 1,471 flops
coverage, lines and branches   99.762%, 99.13%        99.763%, 99.135%
mutants, all and control       29 of 30, 19 of 20     29 of 30, 19 of 20
cells added, removed                                  1,397, 927
cells moved, resized                                  0, 0
nets routed again                                     2,931
============================== ====================== ======================

The worst setup path of both designs is the read of the ingress FIFO's
``fakeregfile_128x64`` into ``u_parser.state_q[0]``, and every figure that
touches an SRAM is an estimate, because the macros have typical timing
views only (derated by 10%) and no layout.

Not run or noted
----------------

* Equivalence compared the netlists with ``scan_en`` = 0 only, and left the
  ``scan_out`` ports out. The scan paths were exercised only by the own
  scan shift simulation, which passes 256 bits through every chain.
* The ECO's bench leaves out the second random seed of the frozen bench to
  make room for its ``full_carrier`` run, because the bench takes at most
  twelve runs (plan, ECO bench).
* Two mutants survive in each design, the same two in both: one of the
  whole draw in the ingress queue-empty term (``cps_ingress.sv``) and one
  of the control draw in the beam-map enable of a failed remote memory
  access (``cps_config.sv``). The README says why no test was added.

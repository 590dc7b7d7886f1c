e2: numPrbc = 0 ECO with placed and repaired cones
===================================================

Run e2 redid the ECO stages on run r4's final database with commit 8393cbb,
after run e1 (its own record) had failed setup by 549 ps in the copied
cones. Its stages were run by hand in the r4 build folder with the commands
of the make recipes (``mk/eco_flow.mk``), because the routed repair script
had changed after r4's frozen database was built, and make would have
rebuilt the frozen repair stage first. The resynthesized netlist and the
cones are those of e1 (the same file, byte for byte).

Patch
-----

.. code-block:: text

   changed registers       72
   cone cells              1392
   spare gates used        0
   cells added             1392
   cells removed           927
   frozen cells moved      0
   nets to route again     1833
   setup at SS, placement  -16.0 ps before repair, -16.0 ps after

No spare gate lies within 20 um of its lane's changed registers, so none
was used: the spare groups of the placement stage stand at the median of
each lane's cells, which is more than 20 um from the clip registers in
every lane (about 60 um in lane 5). With the
new cells drawn only toward the drivers of their cone inputs, the cones
met timing on the placement estimate without repair. The three endpoints
short of the target there (-16.0 ps) are frozen paths, the FIFO read into
``u_parser.state_q[0]`` first, which read +5.1 ps once routed in r4, and
the cone repair left them alone because every frozen cell was dont_touch.

Routing and repair
------------------

.. code-block:: text

   detailed route          1,939 markers after the first pass, 0 after the fourth, 52 minutes
   nets routed again       1833
   routed repair           no setup violation at SS with a 5 ps margin
                           3 hold endpoints, 4 hold buffers

Each pass of the incremental detailed route still walks the whole die, so a
pass takes 12 to 15 minutes at this size, whatever the number of changed
nets.

The routed repair stage found SS setup +5.6 ps and FF hold +4.6 ps on the
extracted routes, split one signal net (``_029917_``, 256.4 ps, which the
frozen repair had split before), added four hold buffers and routed ten
nets again. The final stage, one corner a session:

.. code-block:: text

   corner  setup wns ps  setup tns ps  hold wns ps  hold tns ps
   SS               5.5           0.0         24.8          0.0
   TT             179.1           0.0         15.1          0.0
   FF             233.7           0.0          5.4          0.0

The worst slew is 260.6 ps at SS on ``place6718/A`` (18.6% inside the
limit), and at FF 255.4 ps as in r4.

Before and after
----------------

========================== ================ ================
Figure                     r4 (frozen)      e2 (ECO)
========================== ================ ================
setup, SS, final stage     +5.1 ps          +5.5 ps
hold, FF, final stage      +4.5 ps          +5.4 ps
hold, TT, final stage      +15.6 ps         +15.1 ps
worst slew                 255.4 ps (FF)    260.6 ps (SS)
cells added                                 1,397 (1,392 cone, 4 hold, 1 split)
cells removed                               927 gates (fill put back aside)
frozen cells moved                          0
nets routed again                           1,833 at the patch, 10 in the repair
========================== ================ ================

Sign-off
--------

``signoff run signoff/cps_eco.toml -j 8 --record`` on e2's final database,
with the frozen table written from both final layouts by
``scripts/eco_frozen_table``:

.. code-block:: text

   SIGNOFF PASS cps_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed
         note: placement: frozen.except allows 927 changes
   PASS  equiv        6 of 6 items passed
   cells_added 1397  cells_removed 927  cells_resized 0  cells_moved 0  nets_rerouted 2931
   setup slack func SS +5.5 ps, hold slack func FF +5.4 ps, shift setup SS +5,459 ps
   drop VDD 1.65%, VSS 1.73%, power 110.5 mW at TT, 64,660 cells, 56.4% utilization

A first sign-off run failed only the frozen check, because the table then
listed the fill under one pattern and sign-off's placement check leaves fill
out (``frozen.except names that match no change: FILLER_*``). The generator
was changed to leave fill out, and the run above is the second. The own
checks on the ECO database, with the ECO's bench for the idle power, passed
all six: scan 8 x 1,471 flops, four-state reset, SLVT 0.21%, idle power
7.90%, clock insertion 332 to 398 ps at SS, utilization 56.45%.

Not run
-------

The ECO's stages ran by hand, not through make, and release 1.0 (a clean
checkout rebuilding both designs) has not been run, so neither the frozen
rebuild with the later routed repair script nor the ECO's make chain from a
clean build has been shown to give these databases.

Release 1.0 later did both from a clean checkout. Its repair stage wrote r4's
frozen database again, and make's ECO stages wrote e2's databases byte for
byte (release 1.0 record).

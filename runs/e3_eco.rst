e3: numPrbc = 0 ECO on run r5, with spare gates
================================================

Run e3 is the ECO stages run by make (``make eco-views THREADS=8``) on run
r5's final database, with the commits of the r5 record. The RTL patch, the
resynthesized netlist and the cones are those of run e2, since the frozen
netlist is unchanged. What changed is the placement it lands on, with spare
groups within reach of every lane register, and the patch stage, which now
matches spares to the placed cone cells (plan, ECO implementation).

Patch
-----

.. code-block:: text

   changed registers       72
   cone cells              1392
   spare gates used        103
   spare distance um       9.96 worst, 7.93 mean
   spare gates resized     0
   cells added             1289
   cells removed           927
   frozen cells listed     927
   frozen cells moved      0
   nets to route again     1843
   setup at SS, placement  21.6 ps before repair, 21.6 ps after

========= ===================== ======
Lane      Spare gates in reach  Used
========= ===================== ======
0         60                    13
1         54                    13
2         105                   38
3         45                    11
4         45                    15
5         75                    13
========= ===================== ======

Each placed cone cell took a spare gate of its function and drive within
10 um of it, where one was free, so 103 of the 1,392 cone cells are spares
and 1,289 are new cells. In run e2 no spare lay within reach and none was
used. The used spares keep their RVT masters, and the patch's repair sized
none of them, since the cones met timing on the placement estimate with
21.6 ps to spare (e2: -16.0 ps, on frozen paths). The frozen table's
``except`` list was written from the patch stage's own list of the frozen
cells that it removes or replaces (``make eco-frozen-table``), before
routing. It holds the same 927 names as run e2's, because the frozen
netlist and the cones are the same, and nothing else.

Routing
-------

.. code-block:: text

   nets routed again       1843
   router violations       0
   antenna violations      0
   all nets routed         1

The incremental detailed route took eight passes, from 2,054 markers after
the first to none, each pass walking the whole die.

Routed repair
-------------

.. code-block:: text

   before, extracted parasitics
   corner  setup wns ps  setup tns ps  hold wns ps  hold tns ps
   FF             194.2           0.0         -5.3         -5.3
   SS              13.1           0.0          2.8          0.0
   TT             142.7           0.0         -1.2         -1.2

   after, extracted parasitics and estimates on the new nets
   corner  setup wns ps  setup tns ps  hold wns ps  hold tns ps
   FF             194.2           0.0          5.2          0.0
   SS              13.1           0.0         20.3          0.0
   TT             142.7           0.0         10.6          0.0

   new cells               6
   nets routed again       13
   router violations       0

The first routed repair added five hold buffers and split one signal net
(``net7708``, 256.1 ps), with no clock edit. Two nets of one load over 80%
of the slew limit were left, the same ``_029605_`` (270.1 ps) as in r5 and
``clip_entry[7]`` (256.8 ps).

Second pass and final stage
---------------------------

The second pass of the routed repair found no setup or hold to repair, but
the two nets of one load that it cannot split still sent it through a whole
incremental detailed route (three passes, no change). That trigger should
leave out nets that it leaves alone. The final stage, one corner a session:

.. code-block:: text

   corner  setup wns ps  setup tns ps  hold wns ps  hold tns ps
   SS              14.7           0.0         20.3          0.0
   TT             143.1           0.0         10.6          0.0
   FF             194.4           0.0          5.1          0.0

The views were written. Every lane, builder and egress register still has a
spare group within 16.4 um.

Not run
-------

The ECO's sign-off and own checks were not run before this record was
written, so the ECO goals as sign-off counts them (cells added, nets
rerouted), the frozen check with the new except list, and the ECO's drop
are not known. The ECO's sign-off reads the same grid as r5's and is
expected to fail the same drop check at the gate cluster, which the ECO does
not touch.

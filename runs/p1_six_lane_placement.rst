p1: placement at six lanes
==========================

The six-lane netlist of commit c612438 went through the floorplan, power grid
and placement stages of commit f380acb (``make place``, four threads).

Floorplan (``build/cps/floorplan/floorplan.txt``):

.. code-block:: text

   standard cells          59470
   cell area um2          8682.1
   macro area um2        10393.2
   die um              272.700 x 136.350
   core um             268.380 x 132.030
   utilization            0.5383
   channel um             31.660
   column pitch um        67.100

The power-grid stage derived 13 pairs of M9 straps at a pitch of at most
26.7 um from a drop budget of 9.33 mV along the rails and 40 mW of cell power.

Placement removed the 4,866 ABC buffers, placed the cells with timing-driven
global placement, stitched eight chains of 1,461 flops each, added the spare
groups of the six lanes and repaired slew and capacitance (2,750 buffers).
Timing at SS with ideal clocks:

.. code-block:: text

   wns ps -9.9
   tns ps -163.4
   worst hold slack +9.5 ps

The worst path runs from the lane's ``table_write_parity`` through the
builder's bitmap lookup to ``event_replaced`` (900 ps of 913 available).
The eight-lane outline of run p0 was much tighter for its cells, and its
repair had spread control fanout over the die.

The global-route estimate at placement left 6,588 overflowed gcell edges,
almost all on M3, in gcells whose vertical capacity is zero. Those lie under
the supply via stacks and beside the SRAM pin edges, and the ``scan_en`` net,
which still has a fanout of 11,705 with no buffer tree, crosses most of them.
This was not routed further. It is the first thing to fix before the clock
tree and routing stages.

.. image:: pictures/placement_p1.png
   :width: 600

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
The report of that estimate (``global_route -allow_congestion``):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              696118        220090           31.62%             0 /  2 / 335
   M3              842230        284393           33.77%             0 /  7 / 6215
   M4              715846        194073           27.11%             0 /  1 /  4
   M5              699869         35810            5.12%             0 /  2 / 32
   M6              682253         61445            9.01%             0 /  0 /  0
   M7              616909          1453            0.24%             0 /  1 /  2
   Total          4253225        797264           18.74%             0 / 13 / 6588

This was not routed further. It is the first thing to fix before the clock
tree and routing stages.

.. image:: pictures/placement_p1.png
   :width: 600

No RTL path was changed for this run. The paths that run p0 showed are being
shortened for margin ahead of the clock tree (registered egress grant, a
one-hot table index, a registered admission decision), but those changes have
not yet passed the testbench and are not part of this run.

p0: first placement, eight lanes
================================

The eight-lane netlist was placed on a floorplan sized for it, with scan
stitching and ``repair_design`` but no timing repair. Timing at SS missed by
more than half the period:

.. code-block:: text

   wns ps -560.2
   tns ps -641807.4

The worst paths were the egress node's 128-bit select (arbitration from the
skid valids straight into the data mux, -560 ps), the builder's lookup of the
bitmap bit under a new table write (a 512-to-1 selection, -516 ps) and the
timer's admission compare, which feeds the load enable of several hundred
shadow flops (-327 ps). 4,580 of the failing endpoints were in the builders.
repair_design buffered the high-fanout controls into long chains of
``BUFx16f`` cells across the die.

The run was not repeated at eight lanes, because the lane count was set to six
(run s1). It did decide which RTL paths to shorten first, and run p1 measures
the six-lane netlist of the same RTL.

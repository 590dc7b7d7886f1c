m3: reMask = 0 metal ECO with the changed nets routed alone
============================================================

Run m3 is the metal ECO stages (``make metal-final THREADS=8``) on the same
ECO database as run m2, from a clean checkout of commit dd87590 and then, for
the route, slew repair and final stages, of its two successors (the slew
repair's handling of dont_touch loads, and the release of held nets). Its
mapping is run m2's, spare for spare, since the map stage did not change.

What changed from m2 is the route stage. Every unchanged net is written as
special wiring with its own shapes, an OpenROAD session of its own reads that
DEF and routes the changed nets alone, and their wires are written back into
the database with the wire encoder (plan, Metal ECO, Routing).

Routing
-------

.. code-block:: text

   nets routed again       180
   router violations       0, since the routing session stops on any
   antenna violations      0
   all nets routed         1

The stage took 5 minutes, 3 of them in detailed routing, against 30 for the
route stage of m2, whose detailed route alone took 26. The routing session
itself passes over the die as the incremental router does, but only the
3,639 pins of the changed nets need pin access and only their wires are
routed.

Slew repair
-----------

.. code-block:: text

   signal nets over 80% of the slew limit at SS: 2
   net                                          slew ps  spare buffer         from driver  loads
   metal_eco_g_slice_4__u_lane_14                  262.7  spare_76_gate2         0.59 um  1 loads
   g_slice\[2\].u_lane.clip_entry\[7\]             256.9  spare_58_gate2        14.31 um  1 loads

The second net is m2's, an unchanged net that new wires beside it push over
80%. The first is the long wire of lane 4's reMask OR to its join, which the
held-net route laid differently from m2. The first attempt of the repair
stopped at a join spare among the loads, which is dont_touch (ODB-0370), and
the repair now clears and restores that flag around the move. The second
attempt's routing session ended with one short on M2 between the buffered
net and the unchanged net ``_000816_``, beside a pin. The route stage now
releases a held net that the router reports in a violation and routes it
again with the changed ones, up to three times, and the second session
routed the seven nets clean:

.. code-block:: text

   released from the held nets: _000816_
   nets routed again       7
   held nets released     1

Final stage
-----------

.. code-block:: text

   corner  setup wns ps  setup tns ps  hold wns ps  hold tns ps
   SS              17.2           0.0         19.8          0.0
   TT             134.8           0.0         11.0          0.0
   FF             185.8           0.0          5.1          0.0

The worst slew is 255.3 ps (79.8%) at ``g_slice[2].u_lane.capture_section[2]``
SI, as in the ECO design. FF hold keeps the ECO design's +5.1 ps and worst
path (``g_slice[4].u_lane.table_write_data[51]`` to
``g_slice[4].u_lane.capture_entry[10]``), where run m2 read +4.7 ps.

Changed layers (``scripts/layers_changed``, the final DEF against the ECO
design's): 184 signal nets and no clock net, on M1 to M7 and V1 to V6, where
run m2 changed 205 nets and 12 clock nets. M8, V7, V8, M9 and every supply
net are unchanged.

.. code-block:: text

   layer  signal nets  supply nets
   M1             183            0
   M2             184            0
   M3             183            0
   M4              95            0
   M5              13            0
   M6              11            0
   M7               3            0

Stage times on 8 threads, from the dates of the files each stage wrote:
cones and map 1 minute, route 5, extraction under 1, slew repair with its
two routing sessions 7, final 5. In run m2 the route took 30 minutes and the
slew repair 31, since each detailed route walked the whole die.

Own checks and views
--------------------

All seven own checks passed (``make own-checks-metal``): every scan chain
passes 256 bits after 1,471 shifts, the four-state reset check, SLVT 0.22%,
idle 7.86% of the workload (2.304 of 29.297 mW at TT), register insertion
334.8 to 419.5 ps at SS, 56.26% of the core, and the changed layers above.
``make metal-views`` wrote the hand-off views into
``build/cps_metal_eco/views/``.

Sign-off
--------

A run with ``--record`` (``signoff run signoff/cps_metal_eco.toml -j 8
--record``) started at the end of the final stage, to write the new level's
row in ``runs/signoff.csv``. When the work was stopped, 65 minutes in, it had
passed lock, size, structure, design, parasitics, electrical, slack,
corners, frozen (0 changes on every kept item), placement, LVS, crossings,
grid and equivalence, and was still running the bench, coverage, mutants,
gate simulation, RTL comparison, power, drop, DRC and routing checks. It has
no verdict, so run m3 is not signed off and no row was written.

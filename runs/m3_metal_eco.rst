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

M3_FINAL

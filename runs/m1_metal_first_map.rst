m1: first mapping of the reMask = 0 metal ECO, stopped on timing
=================================================================

Run m1 is the first pass of the metal ECO stages (``make metal-final
THREADS=8``) on the ECO design's final database of release 1.1, with a first
form of the map stage that was not committed. That form
mapped each lane's whole cone with ABC for area, joined the old next state in
the last gate of the tree, and took spares from the cone inputs towards the
register. It had no timing check. The run was stopped in the detailed route,
in its third pass, once the plan's review (finding M1) and a timing estimate
on the mapped database showed that two lanes missed setup.

Mapping
-------

.. code-block:: text

   spare gates used        66
   distance to the cone    19.90 um worst, 6.87 um mean
   used by type            AO21x1 3, AO22x1 4, AOI21x1 11, MAJx2 9, NAND2x1 12,
                           OA21x2 10, OAI21x1 13, OR2x2 4
   nets to route again     172

Each lane took 11 spares. The last gate of every tree was a full OA21, the OR
of the tree's last two nodes ANDed with ``old_d``, which only an OA21 can
serve. That gate took the spare of its master nearest the mean of its pins,
which lie up to 60 um apart, and the first ECO had used most spares beside
the clip registers.

Timing on the placement estimate
--------------------------------

The same mapping, repeated in a scratch session with the timing check that
the map stage now has, read at SS:

======================= ======== =======
Register                Before   After
======================= ======== =======
``g_slice[0]`` lane     +94.5    +43.5
``g_slice[1]`` lane     +128.1   +100.8
``g_slice[2]`` lane     +76.7    -104.9
``g_slice[3]`` lane     +145.6   +96.9
``g_slice[4]`` lane     +132.9   +91.9
``g_slice[5]`` lane     +134.4   -84.9
======================= ======== =======

A second scratch form kept the join apart from the tree but placed it
between the old driver and the register. Lane 2 rose to +26.9 ps, and lane 5
still read -84.9 ps, because lane 4, mapped first, had taken the AO21 beside
lane 5's register. The old driver, an OA21x2, then drove 20.5 fF of wire to
the join spare and the x1 join drove another 20.5 fF back to the register,
which stands 3 um from that driver:

.. code-block:: text

     1   20.5   99.1   63.2 1217.9 v eco_cell_1273/Y (OA21x2_ASAP7_75t_L)
                143.1   36.0 1253.9 v spare_17_gate10/B (OA21x2_ASAP7_75t_R)
     1   20.5  123.6  101.2 1355.1 v spare_17_gate10/Y (OA21x2_ASAP7_75t_R)
                160.9   36.7 1391.8 v g_slice[5].u_lane.clip_live$_DFF_P_/D
                             -84.9   slack (VIOLATED)

Fix
---

The join node is now kept apart from the ABC mapping, so any master with a
2-input AND among its configurations can serve it, and it takes the free
spare nearest the register. Joins are taken for all lanes before the trees,
the lane whose nearest candidate lies farthest first: lane 4 had taken the
AO21 that lane 5 needed. ABC maps the rest for the fewest levels. The map
stage times every changed register on the placement estimate and stops below
+25 ps. Run m2 is the result.

Not done
--------

The route was stopped after two of its passes (12 minutes each on the whole
die), so m1 has no routed figures, no sign-off run and no layers-changed
report.

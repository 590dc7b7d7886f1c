e1: first numPrbc = 0 ECO on run r4's database
===============================================

Run e1 took run r4's final database and ran the ECO stages of commit
a39197f (resynthesis, cones, patch and incremental routing), then the routed
repair stage. It failed in that stage and never reached sign-off.

Patch and routing
-----------------

.. code-block:: text

   changed registers       72        (clip_end[10:0] and clip_live of six lanes)
   cone cells              1392
   spare gates used        55
   cells added             1337
   cells removed           927
   frozen cells moved      0
   nets to route again     1839
   detailed route          3,905 markers after the first pass, 0 at the end, about 40 minutes

Routed repair
-------------

The first start crashed in ``make_instance``: the frozen fix stage had
already made ``slewbuf_fix_0`` in this database, so the name was taken
(fixed in c164ce1, which takes the first free index). The second start found
63 setup violations at SS, the worst 554.9 ps short at
``g_slice[5].u_lane.clip_end[0]``:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        8    7.4  100.5  102.2  481.0 ^ g_slice[5].u_lane.capture_section[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        2   14.9  103.3   66.6  823.6 ^ eco_cell_1115/Y (MAJx2_ASAP7_75t_L)
        2   17.2  117.3   77.4  915.4 ^ spare_lane5_gate5/Y (OR2x2_ASAP7_75t_L)
        3   16.6  214.7  110.1 1044.6 ^ eco_cell_1113/Y (AO21x1_ASAP7_75t_L)
        3   16.5  289.4   85.5 1334.9 ^ eco_cell_1139/Y (OAI21x1_ASAP7_75t_R)
        1   18.2  236.4  105.9 1757.3 ^ spare_lane5_gate6/Y (AO21x1_ASAP7_75t_L)
                  244.0   24.4 1781.7 ^ g_slice[5].u_lane.clip_end[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               -549.1   slack (VIOLATED)

Two causes show in the path. The spare gates of lane 5 stand at about
(147, 45) um while the lane's clip registers stand at (93, 82) um, so every
spare on the path drove some 60 um of wire. The other new cells were drawn
toward the mean place of every cell on their nets, which for a cone input
includes all the frozen loads of that register, and they landed 25 um from
the lane. The cone cells also kept their synthesis sizes. repair_timing sized
235 cells and brought the path to -4.6 ps, but the cells it sized up in
place were locked and overlapped their neighbours, and the stage stopped:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (29).
   [ERROR DPL-0033] detailed placement checks failed.

Fixes
-----

Commit 6ef90f2 draws each new cell only toward the driver of a cone input
net, repairs the cones on the placement estimate with every frozen cell
dont_touch and locked, and lets the routed repair stage move the cells that
it sizes. Commit 8393cbb uses a lane's spare gate only within 20 um of its
changed registers. With both, the patch of run e2 placed the cones with no
spare gate and read -16.0 ps at SS on the placement estimate, on the frozen
FIFO read path into ``u_parser.state_q[0]`` that reads +5.1 ps once routed,
and no cone path among the three endpoints short of the target.

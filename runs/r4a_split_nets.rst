r4a: slow-net splits on run r3's routes
=======================================

Run r4a took run r3's routed and extracted database (commit ad49f39 up to the
extraction stage) and redid the routed repair and final stages with commit
dd507d7, which splits signal nets near the slew limit, repairs setup, reads
the parasitics ahead of the constraints and times the final database one
corner a session. The sign-off command then ran on its database with
``-j 8``.

What r3 left
------------

In r3 the routed repair stage had asked repair_design for 10% margins, and
the FF slew still ended at 319.2 ps against 320 ps. Its log shows why:

.. code-block:: text

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     68842
       final |     +0.0% |       0 |       0 |             3 |         0
   [INFO RSZ-0034] Found 3 slew violations.

repair_design counts the slow nets on the extracted wires, but buffers them
with its placement estimate, which sees nothing to mend, so no net changed.
The worst pin, ``_072616_/A1``, is one of 52 loads of ``net4711``, which a
BUFx10 of the placement repair (``place4712``) drives from x = 140 um to two
groups of gates at x = 110 to 114 and 124 to 140 um. Its slew is 16 ps at
the driver and 319 ps at the far group at FF, all of it in the wire. The
kit has one set of extraction rules, so the wire is the same at every
corner, while the loads' pin capacitance is larger at FF (0.62 against
0.46 fF for ``AO21x1`` A1). The far end is therefore slowest at FF.

The flow's final stage read setup 4.7 ps better than sign-off. Timing r3's
final database with the final SPEF, in sessions that differ only in order
and corners, gives:

.. code-block:: text

   sdc before spef, FF and SS loaded   SS setup +7.9   reference shadow register g_slice[5].u_lane.capture_section[12]
   spef before sdc, SS alone           SS setup +3.2   reference u_symbol_timer.shadow_windows[35]   (sign-off: +3.241)
   spef before sdc, FF and SS loaded   SS setup +1.4   reference g_slice[1].u_builder.bitmap[1][151]
   FF hold, every order                +1.5                                                          (sign-off: +1.534)

The port budgets take their reference register from the clock arrivals as
timed when the SDC is read. Read before the parasitics, the choice is made
without wires. With several corners loaded, one register is chosen for all
of them. The extraction itself agrees: the flow's SPEF and sign-off's give
the same slack to 0.1 ps.

What r4a showed
---------------

The stage split 20 nets from 258 to 319 ps and repaired setup on one path
(the ``in_tdata[13]`` path, +1.5 to +7.9 ps in the stage's own view). The
final stage, now one corner a session, gave SS setup +7.9 ps, FF hold
+1.7 ps and TT hold +5.3 ps. The sign-off command failed:

.. code-block:: text

   FAIL  structure    fail undriven: 480 undriven nets and pins not listed under [[allow]]
   FAIL  equiv        fail registers: 890 of 11780 registers' next states differ from the synthesised netlist
   FAIL  gatesim      12 of 24 items passed
   ERROR power        the workload test=workload fails on the final netlist

On that same database, the flow's final stage and the sign-off command gave
equal slack: SS setup +7.9 against +7.927 ps, FF hold +1.7 against
+1.652 ps and TT hold +5.3 against +5.258 ps, so the one-corner sessions of
the final stage correlate within 0.1 ps.

The 480 undriven pins are exactly the loads that the splits moved.
``make_net`` printed ``STA-0143 net not found`` and made no database net
in this OpenROAD build, so ``connect_pin`` had nothing to join. The slew
and timing figures of r4a are therefore void for those nets.

Fix
---

Commit b00d0cb makes each split's net with ``odb::dbNet_create``, checks
that it holds its driver and every moved load, and stops the stage when it
leaves more input pins without a net than it found. Counted on the two
final databases, the same count gives 0 for r3 and 480 for r4a, so the
check stops a stage like r4a's. The own checks were not run on r4a.

Run r6: first release 1.1 run, stopped in the routed repair
============================================================

Run r6 was to be release 1.1. Commit c2f89d0 was cloned into a new folder
whose ``build`` link pointed to an empty cache folder, and ``make signoff
THREADS=8`` started from synthesis. Against run r5 it changed two things:
each SRAM clock tap buffer stands 25 um from its tree driver on the line to
its pin buffer, and the routed repair gives a net of one load a repeater
halfway between driver and load. Both answer the two misses of r5 (review
findings H18 and H19). The run reached the routed repair and stopped there
twice with the router's DRT-1231, so no final database, ECO, sign-off or
release bars came of it.

Tree stage
----------

Synthesis, floorplan, power grid and placement are r5's, and the tree
stage gave the same arrivals as a probe of the changed script on a scratch
placement. The taps now stand on a ring about 25 um from the die centre,
and the pins arrive a few ps earlier, because the tap drives a shorter
branch:

.. code-block:: text

   sram clock pin, ..., pin arrival ps, offset ps, tap x y um
   g_slice\[0\]...g_table\[0\].u_table.u_macro/clk ... 357.7 52.8 125.7 81.7
   g_slice\[3\]...g_table\[1\].u_table.u_macro/clk ... 324.9 99.0 118.5 59.0
   u_ingress.u_fifo_low.u_macro/rclk ...              391.1 38.6 109.7 66.6

The tree stage placed 1,182 hold buffers, against 1,325 with the taps
beside their drivers on the same placement.

A drop probe (analyze_power_grid on the tree-stage database, TT, global
activity 0.1, the new clock cells joined to the rails first, no SRAM power)
compared both tap placements. Its figures are relative only. With the taps
beside their drivers the worst VDD point was ``sram_clktap_11`` in the gate
cluster at 21.0 mV. With the taps moved, the cluster fell out of the worst
points and the worst VDD point became the two BUFx12 pin buffers of one
ingress FIFO's clocks at (24.9, 106.7) um, 16.4 mV. The worst VSS point,
a builder clock buffer at a row end beside a table macro (73.5, 110.7) um,
read 18.3 mV in both.

Routing
-------

Global route had no overflow, and its repair placed 97 hold buffers and
ended at +5.0 ps setup on the estimate. Detailed routing ended with no
violation after 16 passes, in 54 minutes.

Routed repair
-------------

The first pass found 17 signal nets over 80% of the slew limit (the worst
at 320.9 ps, over the limit itself), split them, placed 46 hold buffers and
split three clock leaves. Its incremental route stopped in the first rip-up
pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_config.ru_count_q\[72\]$_SDFFE_PP0P_/SE does not have access point

The pin's cell was not changed. Commit dd62104 routes again the nets of
every cell within 1.5 um of a new, moved or resized cell, in its row or the
rows beside it. With it the first pass routed clean (995 neighbour cells,
2,076 nets routed again, 5,444 violations after the first rip-up pass and
none at the end). Its database, extracted again, read FF hold -1.0 ps, the
clock edits' effect that the second pass is there for. The second pass
placed 18 hold buffers, and its route stopped in the third rip-up pass at
another unchanged scan flop:

.. code-block:: text

   [ERROR DRT-1231] Pin g_slice\[4\].u_builder.bitmap\[1\]\[58\]$_SDFFCE_PN0P_/SE does not have access point

Commit d148c69 then caught the error and ran the route again in the same
session with that cell's nets and its neighbours' destroyed. The second
route computed pin access for the whole die (40,727 groups, against 3,541
pins the first time), got from 2,155 to 135 violations in four passes and
kept 135 for the remaining 60, so the stage failed on them. Commit 623aff7
took that retry out. Commit 2412430 runs the whole stage again in a new
session instead, with the pins named by the first session's log, which is
the remedy for DRT-1231 after an incremental route that the tool notes of
the sign-off command give. That second session was run by hand on this
run's first-pass database with the pin above named, as make would run it.
It made the same 18 hold buffers and one more slew split, routed again the
nets of 376 neighbour cells (754 nets), and ended with no violation after
five passes:

.. code-block:: text

   after, extracted parasitics and estimates on the new nets
   FF             185.1           0.0          5.0          0.0
   SS              13.4           0.0         19.3          0.0
   cells without access    1
   nets routed again       754
   router violations       0

The make rule itself, with its first session failing and its second
running, has not yet run end to end.

Figures on the first-pass database
-----------------------------------

The final stage was run by hand on the first pass's database, to see the
effect of the two changes before the next run, and the sign-off command was
run on it for the drop, power, electrical, slack and clock checks only
(``--only ir,power,electrical,slack,clocks``, so no sign-off). Hold at FF is
not closed on it, since the second pass did not run.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 671 s
   pass drop/VDD: 1.5801 % (at most 2), 11.1 mV at u_clock_control.g_domain[5].u_gate.u_icg (136.323, 68.31)
   pass drop/VSS: 1.5393 % (at most 2), 10.8 mV at clkbuf_leaf_65_clk_regs (141.372, 76.68)
   FAIL  slack        34 of 36 items passed, 239 s
   fail hold/func/FF: -0.00098 ns (at least 0), u_symbol_timer.shadow_windows[197]$_DFFE_PP_/QN to g_slice[4].u_lane.window[17]$_DFF_P_/D; 2 of 24687 endpoints miss
   PASS  electrical, clocks, power
   SIGNOFF FAIL cps (not signed off): 4 passed; failed: slack; not run: ...

The drop with the taps moved is below release 1.0's on both rails, and the
worst point is a gate of the cluster again, as in the probe at the tree
stage. The second pass had repaired the hold miss on its own estimate
(FF hold +5.0 ps after its 18 buffers) before its route stopped.

================================= ================= =================
Figure                            r5                r6, first pass
================================= ================= =================
setup at SS                       +12.9 ps          +13.5 ps
hold at FF (final stage)          +4.7 ps           -1.0 ps
hold at TT (final stage)          +10.6 ps          +7.6 ps
worst slew at SS                  270.1 ps (84%)    257.3 ps (80.4%)
static drop VDD, VSS              2.31%, 2.23%      1.58%, 1.54%
power, workload at TT             110.8 mW          110.8 mW
spare groups, worst distance      88, 16.41 um      88, 16.41 um
================================= ================= =================

The worst slew is now at the input of a slew buffer that the repair placed
(``slewbuf_fix_11/A``), on a net it had split, at 80.4% of the limit, just
over the 80% that the respin keeps.

Not run
-------

The second routed-repair pass by make, the final stage on the second pass's
database, the hand-off views, the ECO stages, the sign-off command's full run, the own
checks, and the release bars. Sign-off's other checks were not run on the
first-pass database.

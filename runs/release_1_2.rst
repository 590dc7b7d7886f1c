Release 1.2: the three designs on the repaired RTL, from a clean checkout
=========================================================================

Release 1.2 lays out the frozen, ECO and metal ECO designs again on the RTL
with the beam-map clock and reset-length repairs (``doc/design_review.rst``,
T1 and T2), with the tree stage's rail-end rule of b62cbbb and the ECO
route's second session of 279552c. Run r7 had left the frozen design one
check short, static drop on VSS at 2.159% (``runs/r7_reset_repair.rst``).

Commit 0480c03 was cloned into a new folder whose ``build`` link pointed to
an empty cache folder, and ``make signoff THREADS=8`` started from synthesis
at 10:55. At 14:48, after the frozen design's sign-off, the clone was
fast-forwarded to 1e8ea82, which only drops the VSS row from
``signoff/pending``. No stage reads that file. The ECO's patch stage gave
the 930 cells of the committed ``signoff/cps_eco.frozen.toml``, so the table
did not change.

Frozen design
-------------

Synthesis and placement gave r7's netlist and placement (58,310 cells,
placement estimate +14.3 ps). The tree stage moved the same 85 buffers as
the probe of the rail-end rule. The routed repair's first session stopped
with DRT-1231, and its second session routed again the nets of the flop
named and of its neighbours:

.. code-block:: text

   [ERROR DRT-1231] Pin g_slice\[4\].u_builder.slot_data\[241\]$_DFFE_PP_/SI does not have access point

   after, extracted parasitics and estimates on the new nets
   FF             205.6           0.0          5.0          0.0
   SS              10.1           0.0         18.9          0.0
   TT             157.1           0.0         10.3          0.0
   new cells               86
   nets routed again       2285
   router violations       0

The sign-off command in the make run failed only because the VSS row still
stood in ``signoff/pending`` while the drop passed:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1056 s
         fail pending/drop/VSS: nothing fails under the pending row cps:ir:drop/VSS: remove the row
   SIGNOFF FAIL cps (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults

With the row removed, the record run passed (below). VSS reads 1.99%
(13.94 mV) and VDD 1.75%. The spot of r7 at (73.5, 21.6) um no longer
appears among the worst points. The worst VSS point is now r7's second one,
three large clock cells on one rail near the die centre (``clkbuf_3_5_0_clk_regs``,
``clkload4`` and ``place6236`` at x = 140 to 141.5 um, y = 54.0 um), midway
between the VSS straps at x = 128.1 and 152.3 um. Only 0.06 mV is left
there (below, under Weaknesses).

The ECO and metal ECO designs were still in their stages when this part
was written.

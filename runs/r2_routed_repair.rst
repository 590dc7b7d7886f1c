r2: routed repair stage and second sign-off run
===============================================

The frozen RTL (commit 4880dd9) went through every stage with eight threads
(``make final THREADS=8``) with the flow of commit 5a443a2, which adds an
extraction stage and a repair stage on the extracted routes between
detailed routing and the final stage. The whole sign-off command then ran on
the result (``signoff run signoff/cps.toml -j 8 --record``).

Stages
------

Placement gave WNS -149.7 ps at SS with ideal clocks, all on one path from
the early reset flop to ``eg_tvalid``, whose INVx1 driver was slowed by its
slew. The repair after the clock tree removed it.

.. code-block:: text

   after the clock tree     FF hold -4.8 ps, SS setup -0.8 ps
                            1,562 clock buffers, 6,341 hold buffers, 65,529 cells
                            clock pin slew 72.7 ps at SS on the placement estimate (an SRAM pin)
   global route             0 overflow, SS setup -14.8 ps, FF hold -4.6 ps
   repair on global routes  SS setup -1.6 ps, FF hold +6.0 ps
   detailed route           21,656 violations after the first pass, 0 after the eighth, 49 minutes

The routed database was extracted in a session of its own (49 s) and read
at SS, TT and FF by the repair stage:

.. code-block:: text

   before repair       FF hold -6.5 ps at the beam map's wd_in[119], -0.6 ps at a table's wd_in[38]
                       one clock pin over 55 ps at TT: 60.3 ps, u_config.ru_event_q[23] on clknet_3_4_0_clk_regs
   repair              11 hold buffers, the leaf split 4 of 8 registers onto clkbuf_fix_0,
                       25 nets routed again, 0 router violations
   final stage         SS setup +9.9 ps, FF hold +1.8 ps (extracted, both corners in one session)

The placement estimate had given the same leaf 54.4 ps at SS, under the
55 ps at which the stage after the clock tree splits a leaf, so only the
routed check caught it.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL cps (not signed off): 19 passed; failed: gatesim, equiv, rtl,
   structure, grid, slack, clocks; open: ir, electrical

The seven failures are all of one kind: ``nothing fails under the pending
row``, since the r1 faults listed there are fixed. The two real misses:

============== ================================================ ============================================
Check          Report line                                      Cause and fix
============== ================================================ ============================================
ir             ``drop/VDD: 2.8773 % (at most 2), 20.1 mV at     The rails of row 410 and 411 end at an SRAM
               clkbuf_3_0_0_g_slice[0].u_builder.clk            at x = 49.1 um and are fed only by the M9
               (48.6, 113.13)``                                 pair at 35.9 um, 14.7 um away, with two
                                                                BUFx12 clock buffers at the far end. The
                                                                pitch rule had treated only the core edge as
                                                                a one-sided feed. Every row segment end now
                                                                has a pair within half a pitch (commit
                                                                ad49f39, one pair added at 46.6 um).
electrical     ``slew/func/FF: 1 pins over; worst _095777_/B    A BUFx24 repeater of the global-route repair
               0.3202 ns (at most 0.32)``                       drives 49 pins. The repair stage now runs
                                                                repair_design with 10% margins on the
                                                                extracted parasitics (ad49f39); on r2's
                                                                routes it found 7 nets and buffered one.
============== ================================================ ============================================

Figures of the run:

.. code-block:: text

   setup slack func SS      +2.7 ps   (in_tdata[12] to u_ingress.ready_q)
   hold slack func FF       +1.8 ps   (u_config.ru_event_q[21] to ru_count_q[350]/SI)
   clock skew               61.1 ps, port skew 15.7 ps at SS
   clock pin slew at TT     34.3 ps (limit 60)
   drop                     VDD 2.88% (miss), VSS 1.64%
   power                    110.5 mW at TT on the workload, 81.6 mW of it the SRAMs' stated power
   drc, lvs, routing        pass, 0 router violations
   placement                67,656 cells, 57.0% utilization
   mutants                  29 of 30 and 19 of 20 control caught
   coverage                 99.76% of lines, 99.13% of branches

Of the setup figure, note that the repair stage's own session, with three
corners loaded, read -2.7 ps on the same path. The port budget counts from
the clock latency, which mixes corners in such a session. The final stage,
with SS and FF only, and a session with SS alone read +9.9 and +13.6 ps.

Own checks
----------

All six passed on the final database of the run (``make own-checks`` with
the final SPEF files):

.. code-block:: text

   scan_shift_sim   8 chains of 1,471 flops, 0.00% imbalance, 256 bits through each
   reset_xcheck     in_tready and eg_tvalid known from edge 3, eg_tlast, eg_tdest, eg_tkeep from edge 5
   slvt_share       0.20% of 67,656 cells
   idle_power       idle 2.286 mW against 28.994 mW of workload standard-cell power, 7.88% (limit 15%)
   clock_report     SS registers insertion 329.2 to 395.3 ps, skew 66.2 ps; with the SRAMs 96.8 ps
                    FF registers insertion 187.3 to 233.0 ps, skew 45.7 ps; with the SRAMs 57.2 ps
   utilization      57.03% of the core, 39.20% of the core outside macros

.. image:: pictures/layout_r2.png
   :width: 600

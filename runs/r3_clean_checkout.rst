r3: clean-checkout build and sign-off
=====================================

``make signoff THREADS=8`` ran from a fresh clone of commit ad49f39, with an
empty build folder, and rebuilt every stage from synthesis to GDS and the
hand-off views before it ran the sign-off command and the project's own
checks. Its flow inputs equal those of every later commit of this session,
so the sign-off command was then run once more on the same database from
commit 776fc14 (below), whose pending list no longer holds the rows of run r1.

Stages
------

Synthesis, placement and the clock tree gave exactly run r2's figures, since
the one added M9 pair does not change the rows. Routing differed from there on.

.. code-block:: text

   after the clock tree     FF hold -4.8 ps, SS setup -0.8 ps, 1,562 clock buffers, 6,341 hold buffers
   global route             0 overflow, SS setup -14.9 ps, FF hold -4.6 ps
   repair on global routes  SS setup -1.1 ps, FF hold +6.0 ps
   detailed route           22,081 violations after the first pass, 0 after the eighth, 48 minutes
   routed repair, before    FF hold -9.0 ps, one clock pin at 58.6 ps at TT (clknet_3_4_0_clk_regs)
   routed repair            3 slew repairs, 12 hold buffers, the leaf split 4 of 8, 27 nets routed again
   final stage              SS setup +7.9 ps, FF hold +1.5 ps

Sign-off
--------

The first sign-off run, from the clone, failed only on rows of the pending
list under which nothing failed any more (structure, grid, electrical,
slack, equiv, ir, clocks, gatesim, rtl), and its lock check was not
applicable because the clone had no locked limits beside it. Every other
item passed. The pending list was then emptied, and the second run of the
command on the same database gave the verdict in the table of the README.

.. code-block:: text

   setup slack func SS      +3.2 ps   (in_tdata[13] to u_ingress.ready_q)
   hold slack func FF       +1.5 ps   (u_config.ru_event_q[21] to ru_count_q[350]/SI)
   shift mode               setup +5,442 ps at SS, hold +1.5 ps at FF
   clock skew               63.7 ps, port skew 16.1 ps at SS
   clock pin slew at TT     32.8 ps (limit 60)
   worst slew at FF         319.2 ps at _072616_/A1 (limit 320)
   drop                     VDD 1.65%, VSS 1.66% (limit 2%)
   power                    110.6 mW at TT on the workload, 81.6 mW of it the SRAMs' stated power
   drc, lvs, routing        pass, 0 router violations
   placement                67,656 cells, 57.0% utilization
   mutants                  29 of 30 and 19 of 20 control caught
   coverage                 99.76% of lines, 99.13% of branches

The worst setup path at SS in the ``func`` mode, from the sign-off report,
runs from an ingress data port through three hold buffers, which the port's
zero minimum input delay calls for, to the admission register:

.. code-block:: text

   0.3800    0.7443 v input external delay
   0.0035    0.7479 v in_tdata[13] (in)
   0.0935    0.8414 v hold14957, hold12708, hold8124 (BUFx2_ASAP7_75t_R)
   0.0263    0.8677 v input7297/Y (BUFx2_ASAP7_75t_L)
   0.3472    1.2149 v OR4, OR5, AND3, OA21, AO21, NOR2, OR3, OA211, NOR2 to u_ingress.ready_q/D
             1.2181   data required time (capture clock 1.2660, uncertainty 28 ps, setup 19.9 ps)
             0.0032   slack (MET)

The worst hold path at FF (both modes) is a scan connection between two
registers of different clock domains:

.. code-block:: text

   0.1789   u_config.ru_event_q[21]/CLK, free clock, 5 buffer stages
   0.2098 v u_config.ru_event_q[21]/QN
   0.2258 v hold10496/Y (BUFx2_ASAP7_75t_R)
   0.2259 v u_config.ru_count_q[350]/SI
   0.2244   data required time (capture clock 0.2114 through the gate of domain 1, uncertainty 8 ps, hold 4.9 ps)
   0.0015   slack (MET)

Hold, setup and the FF slew each stand within a few ps of their limits. The
sign-off extraction reads a little worse than the flow's own (setup +3.2 ps
against +7.9 ps at the final stage), so any later change to the routed
database needs the routed repair stage and a sign-off run again.

Own checks
----------

The six own checks ran in the same ``make signoff`` and all passed:

.. code-block:: text

   scan_shift_sim   8 chains of 1,471 flops, 0.00% imbalance, every chain passes
   reset_xcheck     in_tready and eg_tvalid known from edge 3, the other egress controls from edge 5
   slvt_share       0.20% of 67,656 cells
   idle_power       idle 2.286 mW against 28.999 mW of workload standard-cell power, 7.88% (limit 15%)
   clock_report     SS registers insertion 327.8 to 396.7 ps, skew 69.0 ps; with the SRAMs 98.3 ps
                    FF registers insertion 187.4 to 235.2 ps, skew 47.7 ps; with the SRAMs 57.7 ps
   utilization      57.03% of the core

.. image:: pictures/layout_r3.png
   :width: 600

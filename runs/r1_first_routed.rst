r1: first routed pass and sign-off run
======================================

The RTL of commit 0abf6c3 went through every stage (``make final``, eight
threads) with the clock tree and routing scripts of commit 0abb0c8 and the
final-stage script of commit 6c40a74. The whole sign-off command then ran on
the result (``signoff run signoff/cps.toml -j 8 --record``).

Placement (run p2) had no global-route overflow and WNS +63.2 ps at SS with
ideal clocks. The clock tree and the repair that follows it gave:

.. code-block:: text

   corner  setup wns ps  setup tns ps  hold wns ps  hold tns ps
   FF             242.1           0.0         -4.8        -12.5
   SS              -0.0          -0.0          9.4          0.0
   clock buffers           1590
   hold buffers            6715

Repair on the global routes brought SS setup to +0.3 ps and FF hold to
+9.6 ps with no overflow. Detailed routing converged from 22,168 violations
after the first pass to none at the ninth, in 57 minutes.

Sign-off figures (extracted parasitics, 5% OCV, 10% on the SRAMs):

.. code-block:: text

   setup slack func SS      +15.4 ps
   hold slack func FF        -1.9 ps  (2 of 24,687 endpoints)
   clock skew                99.6 ps, port skew 16.5 ps
   clock pin slew at TT      65.9 ps  (7 of 11,784 pins over 60 ps)
   power                    110.7 mW  (81.6 mW of it the SRAMs' stated power)
   drc                      0 judged markers, lvs passes (no device extraction in ASAP7)

Faults found
------------

The run failed or left open these checks, each traced to its cause:

============== ============================================== ============================================
Check          Report line                                    Cause and fix
============== ============================================== ============================================
equiv, rtl,    ``6 of 11780 registers' next states differ``   One TIELO cell drove every constant pin and
structure,     (``clip_end[10]``), ``scan_out[0]``            the scan port. Scan stitching moved the port
electrical     drivers that can fight, 1.7 ns slew at         to its chain, but the tie net kept the port's
               ``clip_end[10]/D``                             name and merged with it in the written
                                                              netlist. Every constant pin now gets its own
                                                              tie cell, and a net left with a port's name
                                                              is renamed (commit 48e6c43).
grid, ir       ``144 supply pins are on no net``              The spare gates were dont_touch before
                                                              global_connect, which skips such cells. Their
                                                              supplies are now joined first (48e6c43).
slack          ``hold/func/FF: -0.001887 ns``,                Extraction took up to 12 ps from the hold
               ``rma_data[122]`` to the beam map's            margin of the global-route repair. The margin
               ``wd_in[10]``                                  there is now 20 ps.
clocks         ``slew/func/TT: 65.882 ps (at most 60)``       A BUFx12 leaf drives seven beam-row flops
                                                              strung along the broadcast trunk. Not fixed
                                                              yet. Smaller sink clusters (16 sinks, 30 um)
                                                              made it worse in a trial (100.4 ps at SS
                                                              against 88.9 ps) and were dropped.
bench          ``18 beats after an ef section took 36         The ingress kept pacing section beats after
               cycles, limit 26``                             the parser had started to drop the message,
                                                              because it waited for an empty queue that
                                                              streaming never gives. It now frees the port
                                                              as soon as the parser drops (20 cycles).
============== ============================================== ============================================

The scan shift simulation passed on all eight chains of 1,471 flops, the
four-state reset simulation passed, SLVT was 0.15% of 66,422 cells, and
utilization was 56.8% of the core. The idle power check could not run,
because the merged tie net broke the workload on the exported netlist.
Clock insertion from the project's own report (``scripts/clock_report``):

.. code-block:: text

   SS registers  11784 pins  insertion  304.3 to  411.1 ps, mean  368.4, skew 106.8 ps
   SS srams         15 pins  insertion  339.9 to  456.5 ps, mean  382.7, skew 116.6 ps
   FF registers  11784 pins  insertion  170.3 to  237.8 ps, mean  210.3, skew  67.5 ps
   FF srams         15 pins  insertion  186.1 to  268.1 ps, mean  213.7, skew  82.0 ps

.. image:: pictures/layout_r1.png
   :width: 600

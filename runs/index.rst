Runs
====

Each row is one run of the flow. Slack is at the SS corner with ideal clocks
before the clock tree, with 5% derates, 10% on the SRAMs and 28 ps of setup
uncertainty. Overflow is the global-route estimate at placement. Rows that
reach sign-off give the sign-off command's slack with extracted parasitics
and propagated clocks instead, hold at FF, and the router's violations. A
record of each run that decided something follows the table.

===== =========== ================ ======== ============ ========= ========== ===== ==================
Run   Commit      Stage reached    WNS (ps) TNS (ps)     Hold (ps) Overflow   DRC   Area (um2)
===== =========== ================ ======== ============ ========= ========== ===== ==================
s1    before      synthesis        n/a      n/a          n/a       n/a        n/a   9,891 cells, 8 lanes
      c612438
s2    4420558     synthesis        n/a      n/a          n/a       n/a        n/a   7,830 cells, 6 lanes
p0    before      placement        -560.2   -641,807     n/a       n/a        n/a   14,549 placed, 8 lanes
      c612438
p1    f380acb     placement        -9.9     -163.4       +9.5      6,588      n/a   11,300 placed, 19,218
                                                                                    with macros
p2    62bc489     placement        +63.2    0.0          n/a       0          n/a   8,676 synthesized
r1    0abb0c8     sign-off         +15.4    0.0          -1.9      0          0     9,594 placed, 66,422
      with                                                                          cells
      6c40a74
r2    5a443a2     sign-off         +2.7     0.0          +1.8      0          0     9,680 placed, 67,656
                                                                                    cells
r3    ad49f39     sign-off         +3.2     0.0          +1.5      0          0     9,680 placed, 67,656
      clean                                                                         cells
      checkout
r4a   dd507d7     sign-off,        +7.9     0.0          +1.7      0          0     void: 480 loads of
      on r3's     failed                                                            split nets left
      routes                                                                        undriven
r4    b00d0cb     sign-off         +5.1     0.0          +4.5      0          0     9,428 placed, 64,190
                                                                                    cells
e1    a39197f     routed repair,   -549.1   -29,473      n/a       0          0     ECO: 1,337 cells
      on r4       failed                                                            added, 927 removed
e2    8393cbb     sign-off         +5.5     0.0          +5.4      0          0     9,473 placed, 64,660
      on r4                                                                         cells, 1,397 added
1.0   0ae8adf     sign-off, both   +5.1     0.0          +4.5      0          0     release: r4 and e2
      clean       designs          +5.5                  +5.4                       again, byte for byte
      checkout
r5    5b9dc2e     sign-off,        +12.9    0.0          +4.7      0          0     9,376 placed, 62,684
      with        failed drop                                                       cells, 1,584 spares,
      second                                                                        1,693 hold buffers
      pass
e3    e054e76     final stage      +14.7    0.0          +5.1      0          0     ECO: 1,289 cells
      on r5                                                                         added, 103 spares
                                                                                    used, 927 removed
r6    c2f89d0,    routed repair,   +13.5    0.0          -1.0      0          0     stopped twice by
      dd62104,    failed                                                            DRT-1231; figures
      clean                                                                         of the final stage
      checkout                                                                      on the first pass
1.1   8bc6671     sign-off, both   +12.5    0.0          +4.8      0          0     release: 9,372
      clean       designs, and     +16.1                 +5.1                       placed, 62,625
      checkout    release bars                                                      cells, 1,634 hold
                                                                                    buffers
m1    before      routing,         -104.9   n/a          n/a       n/a        n/a   metal ECO: 66
      44c73fe,    stopped                                                           spare gates; WNS
      on 1.1's                                                                      on the placement
      ECO design                                                                    estimate, found
                                                                                    by the review
m2    44c73fe,    sign-off, only   +17.2    0.0          +4.7      0          0     metal ECO: 72
      fb5a2b6     the record row                                                    spare gates, 1
                  failed                                                            spare buffer, 0
                                                                                    cells added, 205
                                                                                    nets routed again
m3    dd87590     final stage      +17.2    0.0          +5.1      0          0     metal ECO with
      and two                      (final   (final       (final                     the changed nets
      successors                   stage)   stage)       stage)                     routed alone, 2
                                                                                    spare buffers
r7    731c44b,    sign-off,        +23.6    0.0          +2.8      0          0     repaired RTL:
      layout of   failed drop                                                       9,356 placed,
      18ae97a     (VSS 2.159%)                                                      62,461 cells
e4    2ea77b1     ECO patch        +2.4     n/a          n/a       n/a        n/a   ECO on r7: 1,304
      on r7       (routing         on the                                           cells added, 137
                  stopped          estimate                                         spares used
                  unfinished)
1.2   0480c03,    sign-off,        +10.1    0.0          +3.2      0          0     release: frozen
      1e8ea82     frozen and       +10.2                 +3.8                       62,590 cells, ECO
      clean       ECO designs,                                                      1,311 added; metal
      checkout    release bars                                                      ECO map stopped at
                                                                                    -59.1 ps estimate
===== =========== ================ ======== ============ ========= ========== ===== ==================

.. toctree::

   s1_lane_count
   p0_eight_lane_trial
   p1_six_lane_placement
   r1_first_routed
   r2_routed_repair
   r3_clean_checkout
   r4a_split_nets
   r4_closure
   e1_eco_first
   e2_eco
   release_1_0
   r5_respin
   e3_eco
   r6_release_attempt
   release_1_1
   m1_metal_first_map
   m2_metal_eco
   m3_metal_eco
   r7_reset_repair
   release_1_2

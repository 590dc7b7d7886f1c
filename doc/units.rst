Units
=====

The block is one flat level, ``cps_top``. Its units and the signals between
them are fixed here, so that each unit can be written and tested on its own.
Widths use ``LANES`` (6) and the types of ``cps_pkg``.

Front and back
--------------

The front takes the ingress stream and configuration: ``cps_ingress``,
``cps_parser``, ``cps_config``, ``cps_beam_map`` and ``cps_clock_control``. The
back holds the symbol window and the RUs: ``cps_symbol_timer``, one
``cps_lane`` and one ``cps_builder`` for each RU, and ``cps_egress``.

Section path, in edges from the acceptance edge A of a beat (A is edge 1):

===== ========================================================= ============
Edge  Register                                                  Unit
===== ========================================================= ============
A     input register (free clock)                               ingress
A+1   bypass register, or FIFO when the bypass is busy          ingress
A+2   parsed section; beam map address taken from the bypass    parser, beam map
A+3   section and beam row (``bcast_*``)                        beam map
A+4   broadcast capture in each lane                            lane
A+5   clip, first stage                                         lane
A+6   clip, second stage and commit check                       lane
A+7   table write and bitmap set                                lane, builder
===== ========================================================= ============

The second section of a beat follows one edge behind the first.

Tick path, in edges from the edge K at which ``sym_tick`` is sampled:

===== ========================================================= ============
Edge  Register                                                  Unit
===== ========================================================= ============
K     tick input register (free clock)                          timer
K+1   window, parity states                                     timer
K+2   distribution to the slices (``slice_*``)                  timer
K+3   header beat in the builder's output register              builder
K+4   column node                                               egress
K+5   egress node                                               egress
K+6   output register, ``eg_tvalid`` high                       egress
===== ========================================================= ============

Signals between front and back
------------------------------

Admission, between ``cps_parser`` and ``cps_symbol_timer``. The parser holds a
request until it gets one answer, a one-cycle ``admit_grant`` or
``admit_drop``, no earlier than the cycle after the request rises.

===================== ============== ===== =========================================
Signal                Type           From  Meaning
===================== ============== ===== =========================================
``admit_request``     logic          front header of a C-plane message waits
``admit_symbol``      [15:0]         front its symbol number
``admit_layer``       logic          front its layer
``admit_header``      du_header_t    front its byte 8, frameId and udCompHdr
``admit_grant``       logic          back  admitted (the parity is open for it)
``admit_drop``        logic          back  outside the window; counted by the front
===================== ============== ===== =========================================

Sections, from ``cps_beam_map`` to every ``cps_lane``, registered at A+3:

===================== ============================ ===========================================
Signal                Type                         Meaning
===================== ============================ ===========================================
``bcast_valid``       logic                        a section this cycle
``bcast_section``     section_t                    the section with its symbol and layer
``bcast_beam_row``    [LANES*16-1:0]               beam map row of its beamId, RU r at [16r+15:16r]
``bcast_valid_next``  logic                        ``bcast_valid`` of the next cycle, for clock requests
===================== ============================ ===========================================

Configuration, from ``cps_config``, static between writes:

======================= ============================ ===========================================
Signal                  Type                         Meaning
======================= ============================ ===========================================
``carrier_prbs``        [9:0]                        carrier size
``slots_per_subframe``  [4:0]                        slots per subframe
``windows``             window_t [LANES]             current windows, length capped at 128
``ru_eaxc``             [LANES][2][15:0]             eAxC ID of each RU and layer
======================= ============================ ===========================================

Counter events, one-cycle pulses into ``cps_config``, which captures them on
the free clock and counts them one cycle later:

====================== ============== ===========================================
Signal                 Width          Source
====================== ============== ===========================================
``event_lost``         1              timer, a parity cleared at a tick
``event_overrun``      1              timer, a tick found its parity closed
``event_late``         LANES          lane, a write refused
``event_replaced``     LANES          lane, an entry overwritten
``event_section_sent`` LANES          builder, a section sent
``event_message_sent`` LANES          builder, a message started
====================== ============== ===========================================

Configuration responses, from ``cps_config`` to ``cps_egress``, an
AXI4-Stream without tdest: ``response_valid``, ``response_ready``,
``response_data`` [127:0], ``response_keep`` [15:0], ``response_last``.

Clock domains
-------------

``cps_clock_control`` holds one enable flop and one ``cps_clock_gate`` for
each gated domain, all beside the clock root. A unit that owns a domain drives
its ``clock_request`` in the cycle before the edge it needs; the enable flop
registers it, and its output drives the gate with no logic between. The beam
map requests the edge of a section's row read from the section beat in the
input register, and for a high section also from the parser's next slot
(``section_high_next``), since the low slot of its beat may be empty. While
reset is asserted, and for one cycle after, every enable is forced on.
``scan_en`` drives the test enable of every gate.

=============== ==================================== ====================
Index           Domain                               Request from
=============== ==================================== ====================
0               ingress FIFO, bypass and parser      ingress and parser
1               configuration registers and counters config
2               beam map and ``bcast_*`` registers   beam map
3 + r           lane r                               lane r
3 + LANES + r   bitmap, builder and tables of RU r   builder r
3 + 2 x LANES   egress                               egress
=============== ==================================== ====================

The input register, ``in_tready``, the tick input, the symbol timer, the
counter event capture, the enable flops and the reset synchronizer are on the
free clock.

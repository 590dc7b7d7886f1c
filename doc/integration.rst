Integration
===========

Copernicus-CPS is the downlink C-plane section splitter and merger of one DU
port of the fronthaul multiplexer, which holds four copies of it. It is one
flat ASAP7 block, ``cps_top``, of 272.70 x 136.35 um with six RU lanes, 15
SRAMs and 62,590 placed cells (1,584 of them spare cells), clocked by ``clk`` at 1.0625 GHz (941.176 ps).
DU messages arrive on the west edge, the RU-side switch takes the egress
stream on the east edge, and the symbol tick comes in on the south edge.
Signal wiring stays on M7 and below, and the supply enters only through M9
straps. What is seen at the ports is specified in the Interface document.

Every figure below is from release 1.2, built by one ``make signoff`` from a
clean checkout, taken from its final database in ``build/cps/final/``, the
sign-off record run or the own checks of that build, as each section says
(run record of release 1.2). Pins and supply straps are those of the
floorplan and power-grid stages, and have not moved since run r3, so they
are also those of releases 1.0 (commit 0ae8adf) and 1.1 (commit 8bc6671).
The reset timing of the Reset section is that of the repaired RTL (commit
a599740), which release 1.2 carries and releases 1.0 and 1.1 do not.

Views
-----

``make views`` writes the hand-off views of the final database into
``build/cps/views/``. The views of the ECO design are written under
``build/cps_eco/views/`` with the same file names.

================================================= ==================================================
File                                              Contents
================================================= ==================================================
``cps.gds``                                       layout
``cps.v``                                         netlist, with the scan chains
``cps.lef``                                       abstract with pins and supply straps, and M1 to
                                                  M9 obstructed over the whole block
``cps_SS.lib``, ``cps_TT.lib``, ``cps_FF.lib``    timing model of ``cps_top`` at SS (0.63 V, 100 C),
                                                  TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
``cps_SS.spef``, ``cps_TT.spef``, ``cps_FF.spef`` parasitics of the final database
``cps_func.sdc``, ``cps_shift.sdc``               constraints of the functional and scan shift
                                                  modes, as read after the clock tree
================================================= ==================================================

Each Liberty file is written in an OpenROAD session of its own with only its
corner loaded, because with several corners loaded every model gets the slow
clock-to-output. It is written from the functional constraints with the
``set_driving_cell`` lines taken out, since the model would otherwise count the
clock port's driver into every arc. The constraints actually used are kept
beside it as ``cps_func_model_SS.sdc`` and so on. The arcs count from the
``clk`` pin, so the block's clock tree is inside them. The three SPEF files
hold the same parasitics, because the kit has one set of extraction rules.

Pins
----

Every signal pin is a 0.024 x 0.2 um shape on the die edge, on M4 on the west
and east edges and on M5 on the north and south edges, centred on a routing
track. Positions are pin centres along the edge, measured from the south-west
corner of the die. A bus is written in the order of its positions, so
``in_tdata[0:63]`` has bit 0 at 13.980 um and bit 63 at 60.972 um. Steps
within a bus vary by one track (0.048 um), because each pin is snapped to the
track nearest its even share of the edge.

West edge, ingress from the eCPRI MAC. The low half of the beat lies below the
controls and the high half above them.

================ ===== ========= ===== ================= ==============
Pins             Count Direction Layer Centre (um)       Pitch (um)
================ ===== ========= ===== ================= ==============
in_tdata[0:63]   64    input     M4    13.980 to 60.972  0.720 to 0.768
in_tkeep[0:15]   16    input     M4    61.692 to 72.444  0.672 to 0.720
in_tlast         1     input     M4    73.164
in_tvalid        1     input     M4    73.884
in_tready        1     output    M4    74.604
in_tdata[64:127] 64    input     M4    75.324 to 122.316 0.720 to 0.768
================ ===== ========= ===== ================= ==============

East edge, egress to the RU-side switch:

=============== ===== ========= ===== ================== ==============
Pins            Count Direction Layer Centre (um)        Pitch (um)
=============== ===== ========= ===== ================== ==============
eg_tdata[0:127] 128   output    M4    13.980 to 105.708  0.720 to 0.768
eg_tkeep[0:15]  16    output    M4    106.428 to 117.276 0.720 to 0.768
eg_tlast        1     output    M4    117.996
eg_tdest[0:3]   4     output    M4    118.716 to 120.876 0.720
eg_tvalid       1     output    M4    121.596
eg_tready       1     input     M4    122.316
=============== ===== ========= ===== ================== ==============

South edge, symbol tick from the PTP timing unit, with the clock and reset at
the middle of the edge:

============= ===== ========= ===== ================== ==============
Pins          Count Direction Layer Centre (um)        Pitch (um)
============= ===== ========= ===== ================== ==============
sym_num[0:15] 16    input     M5    122.700 to 134.172 0.720 to 0.768
sym_tick      1     input     M5    134.940
clk           1     input     M5    136.332
rst_n         1     input     M5    137.820
============= ===== ========= ===== ================== ==============

North edge, scan. The pair of chain *c* stands over the middle of the *c*-th
eighth of the core from the west, ``scan_in`` 2.016 um west of its ``scan_out``.

============= ===== ========= ===== ================= ================
Pins          Count Direction Layer Centre (um)       Pitch (um)
============= ===== ========= ===== ================= ================
scan_in[0:7]  8     input     M5    17.916 to 252.732 33.504 to 33.552
scan_out[0:7] 8     output    M5    19.932 to 254.748 33.504 to 33.552
scan_en       1     input     M5    139.836
============= ===== ========= ===== ================= ================

These tables and the strap table below were printed from the final database
of release 1.2 by ``scripts/pin_map.tcl``, and equal those of every run
since r3::

    CPS_IN=build/cps/final/cps.odb openroad -no_splash -exit -threads 4 scripts/pin_map.tcl

The pins of the ECO database must match these exactly.

Supply
------

The supply pins are 14 pairs of vertical M9 straps, 1.6 um wide, with VDD to
the west and VSS to the east of each pair and 1.2 um between them. They run
the height of the core, from y = 2.12 to 2.15 um up to y = 134.20 to 134.23
um. Pairs do not stand at one pitch. The power-grid stage places a pair over
the middle of every SRAM and inside every row segment, and then adds pairs
until no two stand more than its derived pitch apart, so the spacing runs
from 10.20 to 24.20 um (specification, Power grid).

==== ===== ====================== ====================== =========== ==================
Pair Layer West strap, x (um)     East strap, x (um)     Centre (um) From previous (um)
==== ===== ====================== ====================== =========== ==================
0    M9    VDD 3.929 to 5.529     VSS 6.729 to 8.329     6.13
1    M9    VDD 14.130 to 15.730   VSS 16.930 to 18.530   16.33       10.20
2    M9    VDD 33.646 to 35.246   VSS 36.446 to 38.046   35.85       19.52
3    M9    VDD 44.440 to 46.040   VSS 47.240 to 48.840   46.64       10.79
4    M9    VDD 57.352 to 58.952   VSS 60.152 to 61.752   59.55       12.91
5    M9    VDD 81.554 to 83.154   VSS 84.354 to 85.954   83.75       24.20
6    M9    VDD 105.736 to 107.336 VSS 108.536 to 110.136 107.94      24.18
7    M9    VDD 124.474 to 126.074 VSS 127.274 to 128.874 126.67      18.74
8    M9    VDD 148.676 to 150.276 VSS 151.476 to 153.076 150.88      24.20
9    M9    VDD 172.858 to 174.458 VSS 175.658 to 177.258 175.06      24.18
10   M9    VDD 191.596 to 193.196 VSS 194.396 to 195.996 193.80      18.74
11   M9    VDD 215.798 to 217.398 VSS 218.598 to 220.198 218.00      24.20
12   M9    VDD 239.980 to 241.580 VSS 242.780 to 244.380 242.18      24.18
13   M9    VDD 259.349 to 260.949 VSS 262.149 to 263.749 261.55      19.37
==== ===== ====================== ====================== =========== ==================

The abstract obstructs M1 to M9 over the whole block, so the top reaches the
straps from the Pad layer above them, through V9 where its straps cross them.
Every one of the 28 straps must be connected, and each must be fed along its
length. A strap fed only at its ends adds the drop along 132 um of M9, and a
strap left out moves the current of its rows onto its neighbours. Neither is
in the block's figures below.

The sign-off command's drop check feeds a net over all of its block pins on
their highest layer, here the 14 M9 pin shapes of the net, as ideal sources.
The block's drop therefore counts from the straps downward, and everything
above them belongs to the top: its grid, its vias onto the straps, and the
drop along a strap between the top's feed points. In release 1.2 the block
drew 110.9 mW at TT on the testbench workload, 81.6 mW of it in the SRAMs,
which is 158 mA on each rail at 0.7 V, and the drop was:

==== =============== =============================================== ================ ===============
Rail Drop            Worst point                                     x, y (um)        Left within 2%
==== =============== =============================================== ================ ===============
VDD  1.75% (12.2 mV) ``u_clock_control.g_domain[14].u_gate.u_icg``    134.97, 67.77    1.76 mV (0.25%)
VSS  1.99% (13.9 mV) ``clkbuf_3_5_0_clk_regs``                         141.37, 54.00    0.06 mV (0.01%)
==== =============== =============================================== ================ ===============

Release 1.1 read 1.58% and 1.54%, so the share left to the top has shrunk,
most of all on VSS.

The specification's limit is 2% of 0.7 V (14 mV) on each rail. Static drops
of the levels add, so a cell of this block sees the top's drop at the strap
plus the block's own. The top must keep its own drop at the straps within the
chip's total limit minus the block's share. With a chip limit of 2%, that is
the last column, at every strap and with the current above. The SRAM power is
only what their Liberty files and the specification's figure for each macro
state, so the power and both drops are estimates.

Clock
-----

``clk`` enters at the middle of the south edge. Its tree is built from a
cluster of 16 clock gates at the die centre with BUFx4 to BUFx12 LVT buffers.
Each SRAM clock pin hangs on its own domain's tree through a tap and a pin
buffer, and is clocked ahead of the registers that write it, so that the
macro's 50 ps of hold costs fewer hold buffers (specification, Clock tree
and SRAM clock offset). The insertion delay from the ``clk`` pin, from the
project's clock report on the final database with its SPEF, is:

====== ========= ====== ======== ========= ======== ===========
Corner Sinks     Pins   Min (ps) Mean (ps) Max (ps) Spread (ps)
====== ========= ====== ======== ========= ======== ===========
SS     registers 11,863 341.8    384.8     424.1    82.3
SS     SRAMs     15     292.5    321.1     358.1    65.5
FF     registers 11,863 191.6    220.0     250.2    58.5
FF     SRAMs     15     159.1    177.4     204.5    45.4
====== ========= ====== ======== ========= ======== ===========

These are latest arrivals, with the 5% late derate of the constraints. Over
registers and SRAMs together the spread is 131.6 ps at SS and 91.1 ps at FF.
The SRAM pins arrive 64 ps (SS) and 43 ps (FF) ahead of the registers on
average, by design. The worst clock pin slew at TT is 46.8 ps.

The top's tree balances against the mean arrival from which the port budgets
count. The sign-off command puts it at 359.5 ps at SS, 260.5 ps at TT and
205.9 ps at FF, which is the midpoint of the mean early and mean late
arrivals at the registers (release 1.1: 352.6, 255.1 and 201.4 ps). The
delivered SDC writes every port delay against the clock pin of
``u_parser.parsed_section[56]``, whose arrival lies nearest that mean.
The 306 registers on port paths stand within 17.9 ps of it at SS, 15.5 ps at
TT and 14.3 ps at FF.

The block was closed with these clock assumptions, which the delivered SDC
carries:

======================== ===============================================
Item                     Value
======================== ===============================================
setup uncertainty        28 ps, both modes
hold uncertainty         8 ps, both modes
derate, cells and nets   0.95 early, 1.05 late
derate, SRAM cells       0.90 early, 1.10 late (typical-only views)
driver of every input    ``BUFx2_ASAP7_75t_R``, ``clk`` included
======================== ===============================================

Port budgets
------------

The port budgets are the specification's. Each counts from the block's mean
clock arrival at its registers (above), not from the ``clk`` pin. The part of
the period left inside the block is the period less the outside delay and the
28 ps of setup uncertainty.

===== ================================ ====== ================ ======== =============== ==================
Edge  Ports                            Dir    Outside, max     Min      Inside          Driver or load
===== ================================ ====== ================ ======== =============== ==================
west  ``in_tdata``, ``in_tkeep``,      in     380 ps           0        533 ps          ``BUFx2_ASAP7_75t_R``
      ``in_tlast``, ``in_tvalid``
west  ``in_tready``                    out    380 ps           0        533 ps          4 fF
east  ``eg_tdata``, ``eg_tkeep``,      out    470 ps           0        443 ps          10 fF
      ``eg_tlast``, ``eg_tdest``,
      ``eg_tvalid``
east  ``eg_tready``                    in     470 ps           0        443 ps          ``BUFx2_ASAP7_75t_R``
south ``sym_tick``, ``sym_num``        in     510 ps           0        403 ps          ``BUFx2_ASAP7_75t_R``
south ``rst_n``                        in     376.5 ps         none     see Reset       ``BUFx2_ASAP7_75t_R``
north ``scan_en``, ``scan_in``         in     40% of period    0        537 ps, shift   ``BUFx2_ASAP7_75t_R``
                                                                        5,972 ps
north ``scan_out``                     out    40% of period    0        537 ps, shift   4 fF
                                                                        5,972 ps
===== ================================ ====== ================ ======== =============== ==================

In scan shift every port gets 40% of the 10 ns period (4,000 ps).

What this asks of the neighbours, with the maximum checked at SS and the
minimum at FF and SS:

* An input's maximum covers the neighbour's clock arrival against the block's
  mean arrival, its clock-to-output and the wire to the pin, driven no weaker
  than ``BUFx2_ASAP7_75t_R``.
* An output's maximum covers the wire from the pin, the neighbour's setup and
  any lead of its clock against the block's mean arrival.
* A minimum of 0 means that the block meets hold with input data that
  changes as early as its mean clock arrival, and that its outputs change no
  earlier than that arrival. A neighbour clocked later than the block's mean
  arrival must cover the difference and its own hold in its wire.
* The loads are those the outputs were closed with, 10 fF on ``eg_*`` for
  the route across the die to the switch. A larger load delays the output
  beyond what the budget assumed, and the block's Liberty shows by how much.

Most input ports are registered right behind their pins, so only the pin
wire, the input buffer and hold buffers stand ahead of the register's setup.
Four groups of input paths pass logic first. The worst slack of each group,
and of the ports registered behind their pins, is from the sign-off record
run of release 1.2 on the frozen design and from the sign-off run of its
``make signoff`` on the ECO design. Those reports name only the worst path
into each endpoint. Where that path starts at a register, as it does at FF
for some endpoints of the first and third rows, the group's worst hold path
was timed with OpenSTA on the design's final database and its FF SPEF:

.. list-table::
   :header-rows: 1
   :widths: 36 24 10 10 10 10

   * - Path
     - Logic
     - Setup at SS, frozen
     - Setup at SS, ECO
     - Hold at FF, frozen
     - Hold at FF, ECO
   * - ``in_tdata[15:8]``, ``in_tvalid`` and ``in_tlast`` to
       ``u_ingress.ready_q`` and ``u_ingress.mode_q``
     - message type compare, accept, next mode and next ``in_tready``
     - +13.1 ps
     - +13.9 ps
     - +35.0 ps
     - +34.4 ps
   * - ``in_tvalid`` and ``in_tlast`` to ``u_ingress.input_push_q``,
       ``input_section_q``, ``resync_q`` and
       ``u_clock_control.clock_enable[0]``
     - accept and mode, ingress clock request
     - +161.8 ps
     - +163.4 ps
     - +15.1 ps
     - +14.5 ps
   * - ``eg_tready`` to the egress output register (134 flops),
       ``u_egress.output_valid`` and ``u_egress.output_skid_valid``
     - load enable of the output register and its skid
     - +67.3 ps
     - +67.4 ps
     - +47.5 ps
     - +47.4 ps
   * - ``sym_tick`` to ``u_symbol_timer.tick``
     - synchronous reset gate
     - +179.8 ps
     - +181.1 ps
     - +15.5 ps
     - +14.9 ps
   * - ``in_tdata``, ``in_tkeep[0]``, ``in_tkeep[8]`` and ``in_tlast`` to the
       input register (``u_ingress.input_data_q``, ``input_keep_q``,
       ``input_last_q``)
     - none
     - +259.3 ps
     - +260.6 ps
     - +13.9 ps
     - +13.1 ps
   * - ``sym_num`` to ``u_symbol_timer.tick_symbol``
     - none
     - +201.2 ps
     - +183.2 ps
     - +3.2 ps
     - +3.8 ps

Fourteen bits of ``in_tkeep`` reach no register, since only bits 0 and 8
are read.

The first row holds the block's worst port path, from ``in_tdata[12]`` to
``u_ingress.ready_q``, which spends 520.1 ps of the 533 ps west budget (path
report of the sign-off record run). Only one register of the block,
``u_parser.beat_state``, has less setup slack (Estimates). Its data arrives
454.6 ps after the input delay ends. The other 65.5 ps go to the register's
setup (18.0 ps) and to its early clock (337.5 ps), which comes 47.5 ps
before the late clock of the reference register (385.0 ps). Three hold
buffers (97.7 ps) stand on this path between the pin and its input buffer,
ahead of the branch to the decode. On the ECO design the same path spends
519.3 ps, with 454.6 ps of data arrival.

An eCPRI MAC may therefore take up to 393.1 ps at SS on ``in_tdata[15:8]``,
``in_tvalid`` and ``in_tlast`` (393.9 ps on the ECO design), which is its
380 ps and 13.1 ps more. Data that comes later fails setup inside the block
at ``u_ingress.ready_q``, so the next value of ``in_tready`` is not assured,
and with it the ingress flow control of the Interface document. The other
west inputs keep more than 250 ps beyond their budget, ``eg_tready`` keeps
67.3 ps (67.4 ps on the ECO design) and the south inputs keep 179.8 ps. The
block's Liberty models carry this logic in the setup arcs of the ports, and
in ``cps_SS.lib`` of the release 1.2 build ``in_tdata[12]`` needs about
270 ps more setup than ``in_tdata[61]``. The minimum of 0 also puts 702 hold
buffers behind the input pins, 675 of them behind ``in_tdata``.

Reset
-----

``rst_n`` is the block's only reset, active low, and may be asserted
asynchronously. It reaches only the first stage of a two-flop synchronizer,
which synchronizes both its assertion and its release. The constraints give it
the 40% input budget, a bound of one period from the pin to that flop
(``set_max_delay -ignore_clock_latency``) and no hold check, so the top can
drive it from any source. A pulse of ``rst_n`` that is sampled low at a
single edge is a whole reset. With ``rst_n`` first sampled low at edge R and
first sampled high again at edge X, the Interface document (Reset) specifies:

============== ===========================================================
Edges          State
============== ===========================================================
R              ``rst_n`` sampled low
R to X + 5     a tick sampled on ``sym_tick`` has no effect
R + 3 to X + 6 ``in_tready`` and ``eg_tvalid`` low
R + 4 to X + 5 every flop that has a reset in reset, so no transfer
               completes at an edge at which the logic behind a port is reset
R + 5          ``eg_tkeep``, ``eg_tlast`` and ``eg_tdest`` at 0x00ff, 0 and 0
               until the first egress beat
X + 7          ``in_tready`` can be high
============== ===========================================================

A reset of this block alone clears the bitmaps, FIFOs, counters, sequence
IDs, the symbol window and every register except the beam map. The sections
held for the coming symbols and every message in flight are lost, and the
sequence IDs restart at 0. The global and RU configuration return to their
reset values, in which every RU is disabled (``window_length`` 0). The beam
map keeps its contents but must be written after every reset, and until the
first tick after the reset every C-plane message that passes the sectionType
and ecpriRtcid checks is dropped and counts ``window``.

Two rules reach the neighbours:

* The first ingress message after a reset is discarded through its
  ``in_tlast`` beat and counts ``resync``, since the MAC may be in the middle
  of a message. A DU that resets the block sends a message that it can afford
  to lose first, such as a remote memory access read.
* An egress message that a reset cuts short never gets ``eg_tlast``, and
  its beats can still complete at edges R to R + 2. The RU-side switch must
  therefore discard the partial message of each ``eg_tdest`` at an edge from
  R + 3 through X + 6, for example at X + 3, so the top must give the switch
  this block's reset.

Scan
----

Every flop except the seven of the reset synchronizer is an ``SDFH`` scan flop
on one of eight chains. The 88 spare flops, one in each spare cell group,
are on no chain either. Chain *c* runs from
``scan_in[c]`` to ``scan_out[c]`` through the flops of the *c*-th strip of the
die from the west.

========= ============ ===================================================
Port      Width        Use
========= ============ ===================================================
scan_en   1            shift enable, and test enable of every clock gate
scan_in   8            chain inputs, one for each chain
scan_out  8            chain outputs, from the last flop of each chain
========= ============ ===================================================

=========== ====== ========== ==========================================
Chains      Flops  Imbalance  Inversion
=========== ====== ========== ==========================================
0 to 7      1,471  0.00%      every chain inverts
=========== ====== ========== ==========================================

In the shift mode ``clk`` runs at 100 MHz (10 ns) with ``scan_en`` high, so
every scan flop takes its scan input and every clock gate is open. ``scan_en``
is the only test control. The block has no separate test mode pin, and with
``scan_en`` low it is in functional operation. The shift simulation holds
``rst_n`` high. ``SDFH`` has an inverted output only, and each flop's scan
input is the previous flop's QN. Each flop therefore holds the complement of
the one before it, and a chain of 1,471 flops delivers the complement of what
entered it 1,471 shifts earlier. The pattern tool must model an inversion between
every two cells of a chain.

In release 1.2 the shift simulation passed 256 bits through every chain
after 1,471 shifts (the project's own scan check), and the sign-off command
timed the shift mode with +5,452 ps of setup at SS and +3.2 ps of hold at FF.

Estimates
---------

The SRAMs (12 ``fakeram_256x64``, one ``fakeram_256x128`` and two
``fakeregfile_128x64``) have typical timing views only. Every corner reads
the same view, with a 10% derate. These figures rest on it and are estimates:

* Setup and hold on paths that start or end at an SRAM. The tightest setup
  path is the FIFO read into the parser, from ``u_ingress.u_fifo_low`` to
  ``u_parser.beat_state``, with +44.4 ps at SS (timed with OpenSTA on the
  final database, since a path from a register is the worst into that
  flop). The tightest hold path ends at the beam map's write data
  (``u_beam_map.g_ram[0].g_config.u_ram.u_macro`` pin ``wd_in[117]``) with
  +6.1 ps at FF (sign-off record run).
* The SRAM rows of the insertion delay table, through the clock pin
  capacitance of the view.
* Power and static drop, as above.

The Liberty models of the block do not rest on the SRAM views, because no
port path passes an SRAM. The input paths that pass logic (Port budgets) end
at flops of the ingress, the egress and the symbol timer.
Neither do the register insertion delays or the pin and strap positions. In
release 1.2 the block's worst setup path (+10.1 ps at SS) runs from
``u_ingress.bypass_select_q`` to ``u_parser.beat_state``, and its worst hold
path (+3.2 ps at FF) is the south port path from ``sym_num[7]`` to
``u_symbol_timer.tick_symbol[7]``. Neither touches an SRAM, and the tightest
SRAM paths keep 34.3 ps more setup and 2.8 ps more hold.

ECO design
----------

The ECO changes the section-end calculation in each lane, so that numPrbc = 0
means the rest of the carrier from startPrbc (Interface document, numPrbc = 0
after the ECO), and changes nothing at the ports. Its outline, pins, supply
straps, port budgets and macro placement are those of the frozen design, so
the pin and strap tables above hold for it. Inside, it replaces 930 gates of
the six lanes' clip logic with 1,441 cone cells, 137 of them spare gates that
stood within 10 um, and the routed repair adds seven hold buffers. In release
1.2 it passed sign-off with SS setup +10.2 ps and FF hold +3.8 ps, against
+10.1 and +3.2 ps for the frozen design. Its drop (VDD 1.75%, VSS 1.99%),
clock insertion (342.2 to 424.2 ps at SS for registers), port skew (17.5 ps
at SS) and power (110.9 mW) are those of the frozen design within 0.4 ps and
0.1 mW. Its delivered SDC writes the port delays against
``u_egress.node_beat[53]``, the register nearest its own mean arrival. Its
views land in ``build/cps_eco/views/`` under the same names.

Metal ECO design
----------------

The metal ECO design is the ECO design with one more rule: a section with
reMask = 0 writes nothing (Interface document, reMask = 0 after the metal
ECO). It changes nothing at the ports, and its cells, their places, the fill,
the clock tree cells, the pins, the outline and the supply layers M8 and M9
with the vias V7 and V8 are those of the ECO design's database, which
sign-off's frozen check holds. The pin and strap tables above therefore hold
for it, and so does every port budget, since no port path passes a changed
net. ``make metal-views`` writes its views into ``build/cps_metal_eco/views/``
under the same names as the other designs'.

Runs m2 and m3 made the change on the ECO database of release 1.1, and the
figures of this section are theirs. Release 1.2 holds no metal ECO design,
because on its ECO database the map stage missed its setup margin (run
record of release 1.2). The change reconnects 72 spare gates of
18 spare groups, the tie nets of those groups, and two spare buffers for slew
(one in run m2), and routes the changed nets again. A respin of the ECO
design's masks therefore needs new masks only for the layers that the route
changes:

===== =================================== ====================================
Layer Nets changed, run m3 (final stage)  Nets changed, run m2 (sign-off run)
===== =================================== ====================================
M1    183                                 191
V1    183                                 191
M2    184                                 202
V2    183                                 198
M3    183                                 200
V3    95                                  96
M4    95                                  98
V4    13                                  23
M5    13                                  23
V5    11                                  12
M6    11                                  12
V6    3                                   4
M7    3                                   4
===== =================================== ====================================

No supply net changes on any layer, and M8, V7, V8 and M9 carry no change at
all, so 13 masks of M1 to M7 and V1 to V6 would be made again, and the base
layers and the four top masks would be kept (``make metal-layers``). Run m3,
the committed flow, changes 184 nets and no clock net. Run m2, with the
incremental router, changed 205 nets, 12 of them clock nets.

In run m2's sign-off run it read +17.2 ps of setup at SS, on the west port
path of the Port budgets section, and +4.7 ps of hold at FF, with drop, power,
port skew and clock insertion those of the ECO design within 0.4 ps, 0.1 mW
and 0.01 points of drop. The change lies in the six lanes' clip logic and the
wires beside it, which no port path reaches, so its Liberty models are not
expected to differ from the ECO design's at the ports. The two sets of views
have not been compared.

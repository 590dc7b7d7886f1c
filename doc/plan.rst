Specification
=============

Copernicus-CPS is the downlink C-plane section splitter and merger of one DU
port of a shared-cell O-RAN fronthaul multiplexer. It takes section type 1
messages from the DU, clips every section to the PRB window of each of six
RUs, gives it that RU's beam ID, keeps it in the RU's section table until the
deadline tick of its symbol, and then sends each RU its own messages, one for
each layer in PRB order. An arbiter merges the six RUs' messages onto one
egress stream tagged by RU. The multiplexer holds four of these blocks, one
for each DU port.

The block is a single flat level, ``cps_top``, in ASAP7 at 1.0625 GHz
(941.176 ps). What is seen at the ports and in the registers is specified in
the Interface document. The units and the signals between them are in the
Units document.

Sizing
------

The size of the block is set by the number of RU lanes, ``LANES``, which
the requirements allow from 6 to 10. Each lane adds a lane, a builder, two
256x64 table SRAMs, a 512-bit bitmap and an egress source, and each group of
eight lanes adds a 256x128 beam map SRAM. The planned size is about 50,000
cells. Trial synthesis of the whole RTL (commit given in the README's run
table) gave:

======= ======== ============ ======= =================================
LANES   Cells    Of them flops SRAMs  Cell area (um2, Liberty)
======= ======== ============ ======= =================================
8       81,904   13,479       19      9,891
6       62,939   11,452       15      7,975
======= ======== ============ ======= =================================

Each lane costs about 9,500 cells, so no allowed lane count reaches 50,000,
and six lanes come nearest. The block is therefore built with ``LANES`` = 6:

================================= =========================================
Item                              LANES = 6
================================= =========================================
table SRAMs (fakeram_256x64)      12
beam map SRAMs (fakeram_256x128)  1
ingress FIFO (fakeregfile_128x64) 2
SRAMs in all                      15
bitmap flops                      6 x 2 x 2 x 128 = 3,072
sustained all-overlap rate        one section per LANES / 2 = 3 cycles
================================= =========================================

Throughput
----------

Ingress takes one section beat every two cycles, which is one section a
cycle, and the table of each RU takes one write a cycle. Egress carries one
beat of two sections a cycle. A section that overlaps every window is sent
six times, so egress is the bottleneck at LANES / 2 cycles a section.

A full symbol of 2 x 128 one-PRB sections that overlap all six windows
gives 12 messages of 128 sections each, 64 section beats and one header beat
per message, 780 egress beats for 256 ingress sections. That is 3.05 cycles
a section, 1.6% above LANES / 2, against the goal of 1.02 x LANES / 2 = 3.06.
The margin is 3.4 cycles a symbol, so egress must carry a beat in
every cycle while any builder has one, and consecutive symbols must follow
without a gap. The seven cycles from the first tick to the first beat are
spread over every symbol of the workload.

Latency budgets
---------------

The multiplexer reports its own transport delay to the DU, so two paths have
fixed budgets, in clock edges.

============================================= ====== ====== =================
Path                                          Budget Used   Spare
============================================= ====== ====== =================
section accepted at ingress to table write    10     9      1 (high section)
tick sampled at ``sym_tick`` to first beat    9      7      2
============================================= ====== ====== =================

The section path is the input register (the acceptance edge), the bypass
register, the parse with the beam map addressed from the bypass, the beam
row, the broadcast capture in each lane, two clip stages and the table write.
The low section of a beat is written at edge 8 and the high one at edge 9,
because the single-port beam map reads one row a cycle.

The tick path is the tick input register, the timer, the distribution to the
slices, the builder's header beat, the column node, the egress node and the
output register.

Port timing
-----------

The port budgets are the specification's, counted from the mean clock
arrival at the port registers. With 28 ps of setup uncertainty, the logic
between a port and its register has:

========= ============ ================= =====================================
Edge      Ports        Outside delay     Inside the block
========= ============ ================= =====================================
west      ``in_*``     380 ps            941 - 380 - 28 = 533 ps
east      ``eg_*``     470 ps            941 - 470 - 28 = 443 ps
south     ``sym_*``    510 ps            941 - 510 - 28 = 403 ps
north     ``scan_*``   40% of the period 537 ps in func, 5.97 ns in shift
========= ============ ================= =====================================

Every port is registered right behind its pin, so only the pin wire and one
buffer stand in these paths. ``eg_*`` drive 10 fF across the die.

The SRAMs have typical views only. Their 218 ps clock-to-output, with the 10%
derate on typical-only views, becomes 240 ps, which leaves about 670 ps for
the logic behind a read. They need 50 ps of hold at every corner.

Clocking and reset
------------------

The block has one clock, ``clk``, and one reset, ``rst_n``. In the ``func``
mode the clock runs at 941.176 ps. In the ``shift`` mode it runs at 10 ns and
``scan_en`` is high.

Idle standard-cell power must be at most 15% of full load, so the clock is
gated at the root. Sixteen integrated clock gates (2 x LANES + 4) sit in one cluster beside
the clock root at the centre of the die, one for each of the ingress and
parser, the configuration, the beam map, each lane, each RU's bitmap and
builder, and the egress. The tick input, the symbol timer, the ingress input
register and ``in_tready``, the counter event capture, the enable flops and
the reset synchronizer stay on the free clock.

The gates see almost no insertion delay ahead of them, so an enable has no
time for logic. Each enable is the output of a flop beside its gate, computed
one cycle ahead from the look-ahead valid of the stage that feeds the domain.
``scan_en`` drives the test enable of every gate.

``rst_n`` is synchronized on both edges by a two-flop synchronizer, followed
by two registers. The first, ``reset_early``, closes ``in_tready`` and
``eg_tvalid``. The second, one edge later, is the synchronous reset of every
other flop, because ASAP7 scan flops have no asynchronous reset. Every clock
gate enable is forced on while reset is asserted and for one cycle after, so
that gated flops see the reset edge. The beam map SRAM is not cleared by
reset.

Clock tree
~~~~~~~~~~

The tree is built from the gate cluster at the die centre with BUFx4 to BUFx12
LVT buffers, wire estimated on M5. The SRAM clock pins are taken off the nets
before the tree is built, since the tree builder would otherwise give the
macros a tree of their own clocked well ahead of the flops. After it each pin
is hung on its own domain's tree through one buffer, on the nearest tree net
that brings the pin closest to the domain's mean arrival. The port constraints
are read again after the tree, so that the port budgets count from the mean
clock arrival, and setup and hold are repaired at SS and FF. Insertion delay
and skew are measured by the project's own clock report on the final database
(run records), because the sign-off figures count registers only.

A leaf whose worst clock pin slew at SS exceeds 55 ps on the placement
estimate is split in two across its longer side, the far half moving to a
copy of the leaf buffer on the same parent net, so every register keeps the
same number of buffer stages.

Routing and repair
~~~~~~~~~~~~~~~~~~

Signals are routed on M2 to M7 and clock nets on M4 to M7. Setup and hold
are repaired again on the global routes, with 14 ps of hold margin, before
detailed routing. The routed database is then extracted in a session of its
own, because extraction drops the router's patches from the database it
reads. A last repair stage reads those parasitics at SS, TT and FF and makes
two kinds of change:

* hold is repaired with a margin of 5 ps, since extraction loses several ps
  of hold at the SRAM data inputs;
* every clock pin whose routed slew exceeds 55 ps at TT, against the limit of
  60 ps, is fixed, a macro pin by sizing up its own buffer and a leaf of
  registers by the same split as after the tree.

The placement estimate reads low on long clock leaves (54.4 ps at SS after
the tree, 60.3 ps at TT once routed, on one leaf of run r2), so the routed
check is the one that counts. Cells that were already placed are locked in
that stage, and only the nets of new, moved and resized cells are routed
again. The clock edits come after the hold repair, because the timer's
parasitics cannot follow cells created directly in the database, so the
final stage's timing and the sign-off run judge their effect on hold.

Scan
----

Every flop but the four of the reset synchronizer is replaced by an ``SDFH``
scan flop and stitched into one of eight chains, balanced within 5%, by
placement. ``SDFH`` has an inverted output only, so each chain inverts. The
scan ports stand in the RTL with ``scan_out`` tied low, and the flow rewires
them to the chains.

Floorplan
---------

Macros are 12 fakeram_256x64 (16.72 x 42.0 um), one fakeram_256x128 (16.72 x
84.0 um) and two fakeregfile_128x64 (8.36 x 33.6 um), 10,393 um2 in all. Their
signal pins lie on one vertical M4 edge, so they are placed in R0 or MY only.
The outline is a rectangle twice as wide as it is tall, sized so that cells
and macros fill 54% of the core at the start. It was fixed at RTL freeze from
the measured area of the frozen netlist after the scan swap, 8,691.7 um2 of
standard cells (58,388 cells with tie cells) and 10,393.2 um2 of macros. That
gives a core of at least 35,342 um2, rounded up to whole rows as 268.38 x
132.03 um (35,434 um2) inside a die of 272.70 x 136.35 um with 2.16 um
margins, at 53.9% starting utilization. The floorplan stage keeps these figures, so an ECO keeps the
outline.

========= ===================================================================
Region    Contents
========= ===================================================================
west      input register along the west pins, the two FIFO regfiles stacked at
          mid height with pins facing east, parser and configuration, the beam
          map at mid height with pins facing east
slices    three columns. Each holds a north slice (RU 0 to 2) and a south slice
          (RU 3 to 5)
east      egress merge and output register along the east pins
========= ===================================================================

Each slice is a pair of table SRAMs flush with the north or south core edge,
the even table in MY and the odd table in R0, with their pin edges facing a
channel between them. The lane, bitmap and builder of the slice sit in that
channel and in the adjacent half of the middle band, which also carries the
broadcast trunk and the builders' outputs to the column nodes. Column node c
merges RU c and RU c + 3. A column is 16.72 + channel + 16.72 um wide, and
columns stand 2 um apart. The west region takes the input strip (10 um), the
FIFO (8.36 um), the beam map (16.72 um) and their halos, and the east region
20 um. Every micrometre of width that remains goes to the three channels,
which must be at least 15 um. Halos are 2 um on the non-pin edges and 5 um on
the pin edge.

Power grid
----------

Signals route on M1 to M7, and power on M8 and M9. The standard-cell rails on
M1 and M2 run horizontally, like M8, so they are joined by via stacks where
they cross the vertical M9 straps, which are also the block's supply pins.
Horizontal M8 straps join the M9 straps and spread current across them. Each
SRAM gets short M5 straps over its body that land on its horizontal M4 supply
pins and stack up to M8.

Static drop must stay at or below 2% of 0.7 V (14 mV) on each rail, with 2.5
mW for each 256x64, 4 mW for the 256x128 and 2 mW for each 128x64 SRAM.
Two thirds of it, 9.33 mV, is spent on the rails and their via stacks, and the
rest is kept for the standard-cell power, which is an estimate (40 mW) until
the workload gives its figure.

========================================= ========= ===============
Load                                      Power     Current at 0.7 V
========================================= ========= ===============
12 x fakeram_256x64 at 2.5 mW             30 mW     42.9 mA
1 x fakeram_256x128 at 4 mW               4 mW      5.7 mA
2 x fakeregfile_128x64 at 2 mW            4 mW      5.7 mA
standard cells (estimate)                 40 mW     57.1 mA
========================================= ========= ===============

The M1 and M2 rails of one net are joined along their length, 0.018 um wide
each, so with 1.268 and 0.832 ohm per square a rail has r = 27.9 ohm/um. The
cells draw 57.1 mA over about 19,900 um2 of rows, and each rail feeds 0.54 um
of row height. With the density doubled for locally dense placement, a rail
carries j = 3.10 uA for each micrometre. A rail fed by via stacks P apart
drops j r P^2 / 8 at its middle, and each stack carries j P. A stack is
limited to four cut columns, so that vertical signals on M3, M5 and M7 can
pass under the strap, and its single V5 cut brings it to about R = 30 ohm, so

    j r P^2 / 8 + j P R <= 9.33 mV  gives  P <= 25.4 um.

A rail is fed only by the pairs that stand inside its own row segment. At
the end of a segment, at the core edge or beside an SRAM, it is fed from one
side only, and a length of P / 2 fed from one side drops the same j r P^2 / 8.

The power-grid stage computes this bound from the rows of the database and
places 1.6 um M9 strap pairs over the middle of every SRAM and inside every
row segment that no pair crosses. Within each segment it then adds pairs
until the outer ones stand within P / 2 of the segment's ends and no two are
more than P apart. The six-lane floorplan gets 14 pairs. Run r2, whose rule
had treated only the core edge as a one-sided feed, had 13, and its drop
reached 2.88% at the end of a segment 14.7 um from its one pair. The drop
itself is measured by the sign-off command on the routed database.

Verification
------------

The reference model (``tb/cps_model.sv``) is a transaction-level model of
the Interface document. The top-level testbench (``tb/cps_tb.sv``) drives the
ports from the specification and checks every egress beat and response
against the model. Its runs are:

================ =============================================================
Run              Purpose
================ =============================================================
``workload``     sustained all-overlap traffic, throughput figure, power activity
``idle``         ticks only with configuration held, idle power activity
``reset``        reset in mid-traffic, first access after reset
``config``       every register and every remote memory access failure
``random``       random configuration and traffic, two seeds
``admission``    review case R1, first beat after idle
``busy_tick``    review case R2 and the tick during a stalled walk
``window_write`` review case R4
``skipped_tick`` review case R5 and a tick jump with sections in flight
``rewrite``      review case R6 and replaced entries
``drops``        every drop counter
================ =============================================================

Two mutants of the sign-off draw survive. Neither changes any port, so no
test can catch them.

The first holds ``~bypass_valid_q`` at 1 in the queue-empty term of
``cps_ingress``. That term is read only in the hold mode, which begins when a
C-plane header beat is accepted, and no beat is accepted in that mode. With
the input register and the FIFO empty, a full bypass register therefore holds
that header, and every earlier message has been popped through its last beat.
The parser is then waiting for a header, or for the admission or
configuration access of a message that has ended. It drives neither
``parser_sections`` nor ``parser_dropping``, so the mode moves in the same
cycle with or without the term.

The second lets a failed remote memory access to a beam map word (address bit
8 set) enable the beam map. A failure is never a write, so the access only
reads a row into the read register of the first beam map RAM. A beam map
read request samples that register at the edge after its own read, and the
broadcast register samples it at the edge after the section's own read. The
parser is never in its section state while a request is taken, and a failure
is answered with a header alone, so no port sees the extra read.

Timing of the level
-------------------

The block is one flat level with no hardened partition, so the flat timing
of the sign-off command on the final layout is the top's own timing. No
separate flat analysis across levels is needed.

RTL freeze
----------

The RTL is frozen at commit 4880dd9. A later change
needs a reason from a report, a review or a failing test, and goes in as an
ECO.

ECO
---

After closure, numPrbc = 0 will mean the rest of the carrier from startPrbc,
expanded in each lane before clipping. The carrier register exists in the
frozen design and every lane already computes the end of a section's range
from it, so the change is confined to that calculation in each lane. Each
slice keeps a group of spare cells and free area next to its lane for it.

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

======= ======== ============= ======= =================================
LANES   Cells    Of them flops SRAMs   Cell area (um2, Liberty)
======= ======== ============= ======= =================================
8       81,904   13,479        19      9,891
6       62,939   11,452        15      7,975
======= ======== ============= ======= =================================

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

Most input ports are registered right behind their pins, so only the pin
wire, the input buffer and the hold buffers that the minimum input delay of 0
needs stand in these paths. Outputs leave their registers through an output
buffer, and ``in_tready`` and ``eg_tvalid`` also through the gate that holds
them low in reset. ``eg_*`` drive 10 fF across the die.

Four groups of input paths pass logic ahead of their registers.
``in_tready`` is the register ``u_ingress.ready_q``, and its next value
depends on whether the beat now at the pins is accepted and is a C-plane
header. ``in_tvalid``, ``in_tlast`` and the message type in ``in_tdata[15:8]``
are therefore decoded in the cycle of the beat, ahead of ``u_ingress.ready_q``
and ``u_ingress.mode_q``, and the accept also sets the ingress push, section
and resync flags and the ingress clock request. ``eg_tready`` steers the load
of the egress output register and its skid, and ``sym_tick`` passes the gate
of its synchronous reset. The worst slack of each group, for the frozen
design and the ECO (sign-off record runs of release 1.1), is:

.. list-table::
   :header-rows: 1
   :widths: 44 28 14 14

   * - Path
     - Logic
     - Setup at SS, frozen and ECO
     - Hold at FF, frozen and ECO
   * - ``in_tdata[15:8]``, ``in_tvalid`` and ``in_tlast`` to
       ``u_ingress.ready_q`` and ``u_ingress.mode_q``
     - message type compare, accept, next mode and next ready
     - +12.5 ps, +16.1 ps
     - +31.2 ps, +29.0 ps
   * - ``in_tvalid`` and ``in_tlast`` to ``u_ingress.input_push_q``,
       ``input_section_q``, ``resync_q`` and
       ``u_clock_control.clock_enable[0]``
     - accept and mode, ingress clock request
     - +180.3 ps, +184.6 ps
     - +12.5 ps, +10.5 ps
   * - ``eg_tready`` to the egress output register (134 flops),
       ``u_egress.output_valid`` and ``u_egress.output_skid_valid``
     - load enable of the output register and its skid
     - +40.8 ps, +40.2 ps
     - +52.0 ps, +51.2 ps
   * - ``sym_tick`` to ``u_symbol_timer.tick``
     - synchronous reset gate
     - +195.3 ps, +195.2 ps
     - +12.0 ps, +10.8 ps

The first group holds the block's worst setup path, from ``in_tdata[12]`` to
``u_ingress.ready_q``, which spends 520.7 ps of the 533 ps west budget. The
eCPRI MAC therefore has only 12.5 ps beyond its 380 ps on ``in_tdata[15:8]``,
``in_tvalid`` and ``in_tlast`` (16.1 ps on the ECO). The west, east and
south inputs registered behind their pins keep at least 159.8 ps of setup
slack at SS and 6.3 ps of hold slack at FF, both on ``sym_num`` (159.7 and
5.1 ps on the ECO). The Integration document (Port budgets) gives the slack
of every port group. Fourteen bits of ``in_tkeep`` reach no register,
since only bits 0 and 8 are read.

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

``rst_n`` is synchronized on both edges by a two-flop synchronizer. Behind
it, the first register asserts one edge before the logic enters reset, and the
second, one edge later, is the synchronous reset of every other flop
(``reset``), because ASAP7 scan flops have no asynchronous reset. A two-flop
shift register behind the first holds ``reset`` for two edges after the first
register falls, so even a pulse sampled low at one edge gives three reset
edges. Three are needed because the egress node's select and beat have no
reset and take zeros from the stages ahead of them only at the second and
third. ``in_tready`` and ``eg_tvalid`` are closed by ``reset_early``, a
register of its own that equals the OR of the first register and ``reset``,
so the ports close one edge before the logic enters reset and open only after
it has left reset (Interface, Reset). No logic stands between that register
and the port gates, because the east port budget leaves none. Every clock
gate enable is forced on while reset is asserted and for one cycle after, so
that gated flops see every reset edge. The beam map SRAM is not cleared by
reset.

Clock tree
~~~~~~~~~~

The tree is built from the gate cluster at the die centre with BUFx4 to BUFx12
LVT buffers, wire estimated on M5. The SRAM clock pins are taken off the nets
before the tree is built, since the tree builder would otherwise give the
macros a tree of their own clocked well ahead of the flops. After it each pin
is hung on its own domain's tree through a branch of two buffers, a BUFx8
tap on a tree net and a BUFx12 6 um outside the pin edge, so that the long
wire between them is driven by the tap and the tree net takes only one more
input. The tap stands 25 um from the tree net's driver on the line to the
pin buffer (halfway where the two are closer than 50 um). Most chosen
drivers are gates of the cluster at the die centre, and run r5, with every
tap beside its driver, read 2.31% of static drop there against 1.65% in
release 1.0, because each tap switches its long branch every cycle. The
cluster then keeps only the 25 um stubs, and the branch current is spread
along the lines to the macros. The pin buffer is the largest clock buffer
because a BUFx4 took 75 ps into the macro clock pin at SS. Of the domain's
tree nets, the eight whose driver arrival, plus 15 ps for each buffer and
0.15 ps for each micrometre of wire, comes closest to the pin's target are
tried on the placement estimate, and the pin keeps the one that lands
nearest. The target is the mean SS arrival at the
registers that write the macro (through any logic, and for the regfile's two
clocks the registers of its own side), less the SRAM clock offset below. A row's rails are fed only by the M9 straps that cross its own segment, so
between a segment's end and its outermost straps a rail is fed from one side.
Tree buffers that drive no register and stand there, or off the rows, are
moved inward until both straps are within 5 um before legalization, because
two BUFx12 stacked at such an end beside a table macro read 2.16% of VSS drop
in run r7. Leaf buffers stay among their registers. The port constraints
are read again after the tree, so that the port budgets count from the mean
clock arrival, and setup and hold are repaired at SS and FF. Insertion delay
and skew are measured by the project's own clock report on the final database
(run records), because the sign-off figures count registers only.

A leaf whose worst clock pin slew at SS exceeds 55 ps on the placement
estimate is split in two across its longer side, the far half moving to a
copy of the leaf buffer on the same parent net, so every register keeps the
same number of buffer stages.

SRAM clock offset
~~~~~~~~~~~~~~~~~

Every macro input needs 50 ps of hold at every corner (typical view, no
derate on checks), plus the 8 ps hold uncertainty. A macro clock at its
writers' mean arrival left these paths short by up to 50 ps at FF, and release
1.0 spent about 2,300 hold buffers on them. The writers sit on another branch
of the tree than the macro (the lane's gate against the builder's for a
table), so the common path ends at the root buffer ahead of the gate cluster,
and the credit for it is small. The figures below were read on release 1.0's
final database with its sign-off parasitics. Every arrival is as timed, with
its 5% derate (late arrivals 1.05, early 0.95), so the derate on the two
branches is inside the figures.

=============================================== ========= =========
Term, at FF                                     Figure    Source
=============================================== ========= =========
macro hold and hold uncertainty                 58 ps     Liberty, SDC
credit for the common path to the gate cluster  11.5 ps   88.5 late, 77.0 early
earliest writer's clock-to-output (SDFH, LVT)   26 ps     Liberty, 0.95 derate
shortest data wire, flop to macro pin           3 ps      estimate
earliest writer against the writers' mean       32.5 ps   172.1 against 204.6
FF arrivals over SS arrivals, same tree         0.567     204.6 over 361.1
=============================================== ========= =========

With no hold buffer and no logic on the path, hold at FF is the macro's late
clock subtracted from the earliest writer's early clock, plus 11.5 + 26 + 3
- 58 ps. For a slack of 14 ps, the margin of the repair on global routes for
this class (below), the macro clock must arrive 31.5 ps before the earliest
writer, so 64 ps before the writers' mean at FF. The tree is built on SS
arrivals, where that is 64 / 0.567 = 113 ps. The offset is therefore 120 ps at
SS, counted from the writers' mean SS late arrival. It is an upper aim. A
branch cannot arrive earlier than its gate's output plus two buffers and the
wire to the macro, and the beam map and the FIFO regfiles lie over 100 um
from their gates at the die centre. The clock tree report gives the offset
that each pin reached, and the paths left short take hold buffers as
before.

The offset is paid by the macro input paths at SS, as lost setup. Their worst
setup slack in release 1.0 is +204.2 ps (beam map) and +302.7 ps (tables), so
about +84 ps and +182 ps remain. At SS the same paths keep about 60 ps of
hold. The read paths gain the offset, with 5% derate, because the 240 ps
clock-to-output starts earlier. The worst setup path of release 1.0, the
FIFO read into ``u_parser.state_q[0]``, is one of them. Read paths keep
their hold easily (196 ps early clock-to-output against the offset of about
68 ps at FF). The read address and enable of the FIFO regfiles are macro
inputs too, timed to the read clock, and lose setup as the write side does.
Their slack is taken from the final database of each run.

Routing and repair
~~~~~~~~~~~~~~~~~~

Signals are routed on M2 to M7 and clock nets on M4 to M7. Setup and hold
are repaired again on the global routes, with the hold margins below, before
detailed routing. The routed database is then extracted in a session of its
own, because extraction drops the router's patches from the database it
reads. A last repair stage reads those parasitics at SS, TT and FF and makes
four kinds of change, in this order:

* every signal net with a pin over 80% of the Liberty slew limit (320 ps) at
  any corner has the far half of its loads, split across the longer side of
  their box, moved to a buffer at that half's centroid. Where the driver is a
  buffer, the new buffer is a copy of it on the same input net, so the stage
  count is unchanged. A net of one load gets a BUFx4 repeater halfway between
  driver and load (run r5 left one at 84% of the limit). So does a net of up
  to four loads that all lie farther from the driver than their box is long,
  the repeater then taking every load, because a buffer at the far loads
  leaves the long wire on the driver (run r6 left one at 80.4%);
* setup is repaired with a margin of 5 ps at SS;
* hold is repaired with a margin of 5 ps at every endpoint (below);
* every clock pin whose routed slew exceeds 55 ps at TT, against the limit of
  60 ps, is fixed, a macro pin by sizing up its own buffer and a leaf of
  registers by the same split as after the tree.

Hold margins by class of endpoint:

============================ ============= ============ ==========
Stage (parasitics)           SRAM inputs   Other        Scheme
============================ ============= ============ ==========
clock tree (placement)       10 ps         0 ps         pin
global route                 17 ps         5 ps         pin
routed repair (extracted)    5 ps          5 ps         margin
============================ ============= ============ ==========

The routed repair reads the extracted wires that sign-off reads, and 5 ps
covers the all-corner session's offset from sign-off and leaves the 4 ps of
release 1.0 at FF. The estimates of the earlier stages are further off only
where wires are long. The first routed run lost 12 ps of hold to extraction
at SRAM inputs, whose nets run across the channel to pins on M4, so that
class keeps 12 + 5 = 17 ps on global routes. Its 10 ps on the placement
estimate only trims the work left for the repair on global routes.
Other endpoints are scan inputs and functional paths between nearby flops,
and input ports. On them the global-route estimate agreed with the routed
slack within a few ps, and release 1.0's uniform 14 ps buffered about 930
scan hops that would have kept 0 to 14 ps. They keep 5 ps on global routes
and none on the placement estimate, where the input ports' reference clock
is not yet settled and the tree's estimate left surplus port buffers. The
SRAM class takes its margin as hold uncertainty on every macro clock pin
for the repair only, because repair_timing has one margin for all
endpoints. The timer uses a pin's uncertainty in place of the clock's, so
the pins get 8 ps plus the class margin less the stage margin, and the
setting is removed right after the repair, before any report or write.

The clock edits of that stage come after its hold repair, so they can leave
a few hold misses (three at -0.8 ps at FF in run r5). The repaired database
is therefore extracted and repaired once more by the same script, which
finds no clock to edit the second time.

The slew split replaces repair_design, which finds such nets on the extracted
wires but buffers them with the placement estimate, and so leaves them as
they are. A split net's wires are routed again, so its pins must end inside
10% of the limit, and splitting from 80% leaves room for that. The placement
estimate reads low on long clock leaves (54.4 ps at SS after the tree,
60.3 ps at TT once routed, on one leaf of run r2), so the routed check is the
one that counts. Cells that were already placed are locked in that stage, and
only the nets of new, moved and resized cells are routed again, with those of
every cell within 1.5 um of them in the row or in the rows beside it. Without
the neighbours, the router of run r6 stopped with DRT-1231 (a pin without
access point) at a scan enable pin of a net that the repair had not touched. The clock
edits come after the hold repair, because the timer's parasitics cannot
follow cells created directly in the database, so the final stage's timing
and the sign-off run judge their effect on hold. The slew splits are made
through the timer's own netlist commands, ahead of the repairs, so that
setup and hold are repaired with them in place.

Correlation with sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command extracts the layout with the kit's rules and times one
corner a session, the parasitics read before the constraints. The port
budgets take their reference register from the clock arrivals timed when the
constraints are read, so the order matters: read before the parasitics, the
reference is chosen from arrivals without wires and port paths read up to
4.7 ps off. With several corners in one session, one reference register is
chosen for all of them, which read port paths 1.9 ps pessimistic at SS
against one corner a session on run r3's database. The final stage therefore times each corner in
a session of its own, in the sign-off order, and its figures equal the
sign-off command's on the same database (run r4 record). The repair stages
keep all corners in one session, so their setup and hold margins of 5 ps
cover that offset.

Scan
----

Every flop but the seven of the reset synchronizer is replaced by an ``SDFH``
scan flop and stitched into one of eight chains, balanced within 5%, by
placement. Chain i takes the i-th strip of the die from the west, and inside
it the flops of one clock branch after another. A hop between two branches
gets little or no common clock path, so it needs hold buffers that a hop
inside a branch does not (1.55 against 0.11 a hop in run r3), and each chain
therefore crosses between branches only once for each branch of its strip. ``SDFH`` has an inverted output only, so each chain inverts. The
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


Spare cells
~~~~~~~~~~~

Spare groups are placed where a later change to a lane, a builder or the
egress arbiter will land, so that a metal-only change finds gates within
reach. Every register of those units (9,149 on release 1.0) must have a
group within 20 um (Manhattan, register centre to group centre). Run e1
showed the cost of a spare further away: a spare 60 um from its cone put
about 150 ps of wire on the path.

Each group holds a TIELO and a TIEHI cell, fifteen gates and one flop. The
gates are INVx1 (two), BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x2, XNOR2x2,
AO21x1, OA21x2, AOI21x1, OAI21x1, AO22x1 and MAJx2, all RVT. This covers the
functions that the section arithmetic and its comparisons synthesize to most
(in the ECO's resynthesized cones, MAJx2, INVx1, AO21x1, XNOR2x2, OA21x2,
BUFx2 and XOR2x2 are over 60% of the cells). The gates and tie cells are
dont_touch with every input on the tie-low net. The flop is a DFFHQNx1 with
its data input tied low, on the gated clock that most of the registers
around it share, so that it is clocked and timed, and it is left free
because a dont_touch flop stops the tree builder. Spare flops are plain
DFFHQN cells created after the stitch, so no scan hop passes through one,
the chains keep their balance, and a change that uses one adds a register
outside the chains. The tie-low net of a group has 35 loads, and neither the
SDC nor the Liberty views set a fanout limit. A group takes 1.90 um2.

Groups are chosen on the global placement, before legalization, by a greedy
cover: on a grid of 5 um, the next group goes where it reaches the most
registers that no group reaches yet, within 16 um, until every register is
reached. The 4 um left of the 20 um rule is for legalization, the clock tree
and repair, which move registers by a few micrometres. On release 1.0's
placement this gave 86 groups, 163.0 um2, or 1.7% of the cell area, within
the 2% allowed. The groups follow the registers, so they lie in the
channels and the middle band of each slice and along the egress, and the
lane farthest from the middle band (the table-side registers of a north or
south slice) gets groups of its own. The final stage reports the worst
distance from any such register to its nearest group.

Spares serve small metal-only fixes after tape-out. A group reaches only the
registers around it, and its fifteen gates are far fewer than a change of
the size of the planned ECO (about 232 cells a lane) needs, so that ECO is a
base-layer change that uses spares only where one happens to fit.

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

After closure, interop testing found a DU that sends numPrbc = 0 for the
whole carrier. The ECO makes each lane expand such a section before it clips:
numPrbc = 0 covers the carrier from startPrbc to the carrier end, which is the
whole carrier when startPrbc is 0. What the RUs then receive is specified in
the Interface document (numPrbc = 0 after the ECO). The frozen design keeps
its own behaviour, in which numPrbc = 0 is an empty section, and make still
rebuilds it exactly from the frozen RTL.

The change is verified in three ways. The testbench patch (``eco/tb.patch``)
runs the ECO bench on the patched RTL, with the new ``full_carrier`` run and
the changed ``drops`` run (ECO bench). The ECO has its own sign-off
configuration, ``signoff/cps_eco.toml``, with the limits of the frozen design
and a ``[frozen]`` table that holds the outline, the pins and the macro
placement to the frozen database. Its equivalence check proves the final
netlist of the ECO equal to the netlist resynthesized from the patched RTL.

Rules settled for the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================= =====================================================
Question                                  Rule
========================================= =====================================================
startPrbc above 0                         the range is [startPrbc, carrier_prbs), the rest of the
                                          carrier. startPrbc is never ignored
carrier size used by a lane               the lane's ``carrier_prbs`` register, loaded at the
                                          broadcast capture from ``shadow_carrier`` of the
                                          section's table parity, as for the carrier clip
expanded range wider than a window        clipped like any section to the window, whose length is
                                          capped at 128 (Interface, Section processing), so the
                                          RU receives numPrbc 1 to 128 and never 0
startPrbc at or beyond the carrier end    empty: nothing is written for any RU and nothing counts
window_start at or beyond the carrier end the RU receives nothing from any section, whatever its
                                          numPrbc
ef = 1 together with numPrbc = 0          the section is dropped with the rest of its message,
                                          like any section with ef = 1 (Interface, C-plane
                                          messages), and is never expanded. The sections before
                                          it in the message are kept
========================================= =====================================================

startPrbc is kept because the lane keeps it for every other section. A DU
that means the whole carrier therefore sends startPrbc = 0, and the
requirements give no other reading of a section with numPrbc = 0. The range
ends at the carrier end because that is the only end that a lane can take
from its own inputs. A whole carrier's width counted from startPrbc would
reach past the carrier and be clipped back to the same range, so that reading
gives the same result. The shadowed size is used so that every section of one
symbol is expanded and clipped with one carrier size, as the windows already
are (Design review, finding R4). An RU never receives numPrbc = 0, because
each RU sees only its own window and the block cannot know what 0 means on
the RU side. A count of 128 fits the 8-bit field.

Each table parity has its own shadow of the carrier size and of all six
windows, so the two open symbols (next1 and next2) can hold different values.
A shadow is loaded when its parity opens, which is when the first message of
the parity's symbol is admitted (Interface, Admission). A tick closes or
clears a parity and never opens one, so it loads no shadow. Configuration
writes and admissions are carried out in ingress order (Interface, Remote
memory access messages), so a write in a message ahead of the opening message
is in the shadow, and a later write is not. The RTL keeps that order with
edges to spare. ``cps_config`` writes the global word at the edge at which it
takes the request and an RU word one edge later. The parser raises
``admit_request`` for the next header one edge after the take at the
earliest, and ``cps_symbol_timer`` loads the shadow two edges after that, so
a write and a shadow load never fall on the same edge.

The ports, the outline, the pin positions, the port budgets, the macro
placement, the register map, both latency budgets, the throughput and every
counter stay as they are, and every target of the specification applies to
the ECO as well.

Lane change
~~~~~~~~~~~

The lane captures a section from the broadcast, and at the same edge loads
its ``window`` and ``carrier_prbs`` registers from ``shadow_window`` and
``shadow_carrier`` of the section's table parity. Between that capture and the
first clip register it computes the section end, startPrbc + numPrbc, as an
11-bit sum, and the terms below, with window_end = window_start + length
(length capped at 128).

==================== ===========================================================
Term                 Frozen RTL
==================== ===========================================================
``carrier_end``      the lesser of the section end and carrier_prbs
``carrier_live``     section end > startPrbc, and carrier_prbs > startPrbc
``window_live``      length != 0, and window_end > startPrbc
``window_reached``   section end > window_start, and carrier_prbs > window_start
==================== ===========================================================

An RU's entry is written only when ``carrier_live``, ``window_live`` and
``window_reached`` all hold and the beam map entry of the RU is enabled. The
first PRB is then below both ``carrier_end`` and window_end, so the count is 1
to 128. The ECO changes only the section end that these terms read, which
becomes carrier_prbs when numPrbc is 0. The terms themselves do not change.
For a section with numPrbc = 0, ``carrier_end`` is carrier_prbs,
``carrier_live`` reduces to startPrbc < carrier_prbs and ``window_reached`` to
window_start < carrier_prbs.

The second half of ``window_reached`` holds for every section, so a window
that starts at or beyond the carrier end is never reached. With a carrier of
106 PRBs and RU 2's window at [200, 328), a section at startPrbc 50 with
numPrbc 200 ends at 250, beyond the window start, but 106 > 200 fails, so
RU 2 receives nothing. The same section with numPrbc 0 ends at 106, and both
halves fail. With a carrier of 273 PRBs and a window at [273, 401), a section
at startPrbc 260 ends at 280 with numPrbc 20 and at 273 with numPrbc 0, and
273 > 273 fails in both cases.

``carrier_prbs`` is 10 bits wide (bits 89:80 of the global configuration
word), so the largest carrier is 1023 PRBs. It enters the 11-bit section end
zero-extended, like startPrbc. The section end is at most 1023 + 255 = 1278
and window_end at most 1023 + 128 = 1151, so no term wraps. With
carrier_prbs = 0, ``carrier_live`` fails for every section and nothing is
written.

An expanded section is one section in each lane, like any other, and writes
at most one entry in each RU's table. The all-overlap rate of LANES / 2
cycles a section and the bound of 780 egress beats a symbol (Throughput) are
therefore unchanged.

The zero test of numPrbc runs beside the 11-bit adder, so the change adds one
2:1 multiplexer level to the section end in the same stage. No register is
added, and the section path keeps its edges (Units, Front and back). The
change is ``eco/rtl.patch``, applied by make to a copy of the RTL. Each slice
keeps a group of spare cells and free area next to its lane for it.

ECO bench
~~~~~~~~~

The reference model follows the ECO when it is compiled with
``CPS_ECO_FULL_CARRIER`` defined, and is the frozen design's model otherwise,
so the frozen bench is unchanged. The testbench patch (``eco/tb.patch``)
defines it at the head of the model's patched copy. ``make eco-src`` lays the
patched RTL, the patched bench, the SRAM models and the ECO's design file
under ``build/cps_eco/src``, and lays them again only when the content of an
input changes. The design file is committed as ``eco/design.json`` with its
file lists pointing into that copy. The ECO's sign-off configuration is
``signoff/cps_eco.toml``, and ``make eco-bench`` runs its bench, coverage and
mutants.

The bench takes at most twelve runs, so the ECO bench keeps eleven of the
frozen runs and gives the place of the second random seed to the new
``full_carrier`` run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ECO run
     - Frozen run
   * - ``workload``
     - ``workload``, unchanged, with its throughput figure
   * - ``idle``, ``reset``, ``config``, ``admission``, ``busy_tick``,
       ``window_write``, ``skipped_tick``, ``rewrite``
     - the same runs, unchanged
   * - ``random`` seed 1
     - ``random`` seed 1. One section in ten that it draws has numPrbc = 0,
       and the model expands it
   * - ``drops``
     - ``drops``, with the hand counts of RU 1 and RU 5 changed, because its
       two sections with numPrbc = 0 now reach both RUs and replace an entry
       in each
   * - ``full_carrier``
     - new
   * - (none)
     - ``random`` seed 2, not run on the ECO bench

``full_carrier`` sends sections with numPrbc = 0 to every lane, with windows
at and away from PRB 0, startPrbc at 0 and above it, and ordinary sections
beside them. It works the example of the Interface document and checks, by
hand, what each RU's table holds before each tick. It covers both sections of
one beat with numPrbc = 0, startPrbc at and past the carrier end, an ordinary
section across the carrier end, the largest carrier that ``carrier_prbs``
holds (1023 PRBs) with windows that end at it, reach past it and start on its
last PRB or at its end, a carrier and window write while a symbol is open, a
full symbol of sections at one a cycle, random back-pressure, and egress held
low during a walk while the next symbol is written. It then works the reach
cases of the Lane change with both parities open at once, one with carrier
106 and one with carrier 273, each as an ordinary section in layer 0 and as a
section with numPrbc = 0 at the same start in layer 1. In the same symbols a
section with numPrbc = 0 and ef = 1 follows a kept section and must write
nothing. Last come carrier_prbs = 0, which takes nothing, and carrier_prbs =
1023 written before its symbol opens, with a window at [1000, 1128) that
receives startPrbc 0 and numPrbc 23 from a section at startPrbc 990.

The ECO bench run of the sign-off command (design, bench, coverage and
mutants on the patched copy) passes every run and gives:

========================== ====================================================
Figure                     ECO bench run
========================== ====================================================
sustained all-overlap rate 3.0514 cycles a section (ratio 1.017)
line coverage              99.76% (842 of 844)
branch coverage            99.14% (344 of 347)
mutants                    29 of 30 caught, and 19 of 20 in control logic
========================== ====================================================

The two survivors are the ones that the frozen design's draw leaves
(Verification), and no mutant of that draw falls in the changed lines. With
the switch defined, the frozen bench fails against the frozen RTL in the two
``random`` runs and in ``drops``, which are the runs that send numPrbc = 0,
and passes the other nine. The ECO bench fails against the frozen RTL in
``random``, ``drops`` and ``full_carrier``, the first mismatch of
``full_carrier`` being RU 2's section from the example (expected startPrbc 0,
numPrbc 73).

The bench loses step with the design at its first mismatch, so the reach
cases and the carrier sizes 0 and 1023 were also run alone against the
frozen RTL, from a copy of the bench that skips the earlier parts of
``full_carrier``. The ordinary sections of the reach cases pass there. The
sections with numPrbc = 0 fail. At carriers 106 and 273 their three layer 1
messages (RU 0, RU 1 and RU 2) never come, and the run ends on its cycle
limit. At carrier 1023, RU 4 and RU 5 send their layer 1 message where the
layer 0 message is due. Carrier 0 writes nothing in either design, so it
cannot fail there.

A mutant placed by hand in the changed lines, which holds bit 0 of the
carrier size at 0 in the section end, fails ``full_carrier`` and ``random``
(in ``full_carrier``, RU 2 receives numPrbc = 72 where 73 is due). A second
one, which lets a section with ef = 1 through the parser when its numPrbc is
0, fails ``full_carrier`` with a message to RU 0 that is not expected
(startPrbc 0, numPrbc 128).
Gate-level runs of the ECO bench belong to the ECO's full sign-off run and
were not part of this one.

ECO implementation
~~~~~~~~~~~~~~~~~~

The ECO is a chain of stages on the frozen final database, each with its
own script and checkpoint under ``build/cps_eco/``:

============ ========================== ============================================
Stage        Script                     Result
============ ========================== ============================================
src          ``mk/eco_flow.mk``,        the RTL and the bench with ``eco/rtl.patch``
             ``mk/eco.mk``              and ``eco/tb.patch`` applied, and the ECO's
                                        design file
synth        ``flow/synth.tcl``         the resynthesized netlist, with the frozen
                                        settings
cones        ``flow/eco_cones.tcl``     the fan-in cone of each changed register,
                                        back to register outputs and ports
patch        ``flow/eco_patch.tcl``     the cones copied into the frozen database,
                                        dead gates removed, new cells placed and
                                        repaired
route        ``flow/eco_route.tcl``     incremental global and detailed routing of
                                        the changed nets
extract, fix ``flow/extract.tcl``,      extraction and the routed repair, as for the
             ``flow/route_fix.tcl``     frozen design
final, views ``flow/final.tcl``,        final database, GDS, parasitics and
             ``flow/views.tcl``         hand-off views
============ ========================== ============================================

No tool computes a functional patch, so ``eco/changed_registers`` names the
registers that read the section end: the eleven bits of ``clip_end`` and
``clip_live`` of each lane, 72 in all. Equivalence of the final netlist with
the resynthesized one, in sign-off, proves that no other register changed.
Register names are the same in both netlists, while gate and net names are
not, so each cone is copied cell by cell, its inputs taken from the frozen
nets of the same registers' outputs.

In the resynthesized netlist the 72 cones hold 1,392 cells, about 232 for
each lane, because each takes in the section adder and both comparisons. The
old fan-in gates that drive nothing once the cones are in, 927 cells, are
removed. Each new cell starts at
the centre of its lane's changed registers and is moved ten times to the
mean place of the cells that it connects to, counting only the driver of a
cone input net, whose other loads lie elsewhere. It is then legalized with
every frozen cell locked, and the cones are sized and buffered on the
placement estimate with every frozen cell dont_touch. No register is added
or removed, so the scan chains stay whole and balanced, and no macro or pin
is touched.

Once placed, and before legalization, a new cell gives way to a spare gate of
the same function and drive that lies within 10 um of it and within 20 um
of one of its lane's changed registers, nearest first. Matching after
placement keeps a spare on the path that the cell would have taken, since
run e1 measured about 2.5 ps of wire delay for each micrometre of detour. A
used spare keeps its own master, RVT, because a vt swap would change the
base layers that a spare exists to keep. It is no longer dont_touch, so the
patch's repair may size it. Tie cells and flops of the groups are not used,
since the tie output holds the other spares' inputs low.

The patch stage writes the frozen cells that it removes or whose master it
replaces, and ``scripts/eco_frozen_table`` turns that list, and only that
list, into the ``except`` list of the ECO's frozen table, before any
routing. A frozen cell that a later stage moves or removes is then not
excepted, and sign-off's frozen check fails on it. A resize keeps the cell in
place, so the check passes it, and sign-off reports it in the figure
``cells_resized``, which the run record gives. Fill is taken out for
the new cells and is not listed, since sign-off's placement check leaves
fill out. ``make signoff`` fails before the ECO's sign-off when the committed
table differs from the one written from that build's patch list.

The ECO's own goals follow from these figures. Cells added are the cones,
less the spares used, plus the buffers of the repairs: a ceiling of 1,800
allows for 1,392 cone cells and 400 repair buffers. Nets routed again are the
nets of the new cells and of the changed registers, 1,833 at the patch, plus
the nets that the router moves to make room: a ceiling of 4,000 allows about
as many moved neighbours again.

Metal ECO
---------

The metal ECO design is the ECO design with one more rule: a section with
reMask = 0 writes nothing (Interface, reMask = 0 after the metal ECO). It is
made in the metal layers alone, on the ECO design's final database, with the
spare groups that the respin placed beside every lane. No cell is added,
removed, moved or resized, fill included. The change reconnects spare gates
and their tie cells and routes the changed nets again on M1 to M7. The clock
tree cells, the pins and their order, the outline, and the power layers M8
and M9 with the vias V7 and V8 stay as they are. The frozen design and the
ECO design still build to their own databases, since none of their stages
reads a file of this change.

Where the change goes
~~~~~~~~~~~~~~~~~~~~~

Every write of a lane, its ``late`` event and the ``replaced`` count that the
bitmap keeps follow from ``clip_wanted``, the AND of the valid bit, the beam
map enable and the register ``clip_live`` of the first clip stage. The patch
(``eco/metal/rtl.patch``, applied after ``eco/rtl.patch``) adds one term to
the next state of ``clip_live``, the OR of the twelve reMask bits of the
captured section (``mask_live``). A section with reMask = 0 then leaves the
lane exactly as a section whose clip is empty, so no other register of the
lane changes and none outside the lanes. The ef rule is decided in the parser
before the broadcast, so it still comes first. No counter ahead of the lanes
counts sections. The change is one register in each of the six lanes,
``clip_live``, named in ``eco/metal/changed_registers``.

Stages
~~~~~~

Each stage has its own script and checkpoint under ``build/cps_metal_eco/``:

============ ========================== ============================================
Stage        Script                     Result
============ ========================== ============================================
src          ``mk/metal_eco.mk``        the RTL with ``eco/rtl.patch`` and
                                        ``eco/metal/rtl.patch`` applied, the bench
                                        with ``eco/tb.patch`` and
                                        ``eco/metal/tb.patch``, and the design file
synth        ``flow/synth.tcl``         the resynthesized netlist, which sign-off's
                                        equivalence compares with the final one
cones        ``flow/metal_cones.tcl``   the logic that each changed register gains,
                                        from the two versions of its module
map          ``flow/metal_map.tcl``     that logic mapped onto spare gates within
                                        reach, wired in and timed
route        ``flow/metal_route.tcl``   global and detailed routing of the changed
                                        nets alone, with every other net held as
                                        special wiring (Routing below), and every
                                        cell and the fill in place
extract, fix ``flow/extract.tcl``,      extraction, and a spare buffer behind the
             ``flow/metal_fix.tcl``     driver of each signal net over 80% of the
                                        slew limit, routed by the route stage's
                                        script
final, views ``flow/final.tcl``,        final database, GDS, parasitics and
             ``flow/views.tcl``         hand-off views
============ ========================== ============================================

Mapping
~~~~~~~

The cones stage reads the lane module of the ECO design and of the metal ECO
design into one Yosys miter, whose two copies share their inputs, so that
opt_merge joins all logic that the two have in common. The cells in the
fan-in of the new ``clip_live`` next state that are not in the fan-in of the
old one are the changed cone. Its inputs are the old next state (``old_d``)
and registers of the module, and its output is the new next state
(``new_d``). For this patch it is a 12-input OR of ``capture_section[15:4]``
and an AND of that OR with ``old_d``. The stage stops when an input is of
another kind, because only those two kinds of net exist in the database under
a name that the stage can find.

The map stage finds, by query on the database, for each lane: the flop of
each cone input by its register name, the net on the D pin of ``clip_live``,
and every free spare gate within 20 um of one of the cone's 13 registers (a
spare is free while its output drives nothing). The capture flops are SDFH
cells with QN alone, so each cone input arrives inverted, and the cone gets
an inverter there that the mapping absorbs.

Each spare master serves as itself and with some inputs held by its group's
TIEHI or TIELO cell, such as an AO21 with A2 held high as a 2-input OR, or a
MAJ with one input held low as an AND. The functions come from the masters'
Liberty views, and a held configuration is kept when it still depends on
every free input. The node that drives ``new_d`` joins the old next state to
the new logic. It stays as the cones stage wrote it and takes the free spare
nearest the register among all masters that have its function, since the old
path gains this gate and must keep its setup slack. Lanes take their join
spares first, the lane whose nearest candidate lies farthest first, because
the first ECO used most spares beside the clip registers. ABC then maps the
rest of each lane's cone for the fewest levels and then the fewest gates onto
the configurations of the masters in the lane's reach. Each mapped gate takes
the nearest free spare of any master that has its function up to the order
of the inputs, nearest the mean place of the pins it is wired to so far, in
the order of the cone from its inputs. A function that runs out of spares in
reach is made dearer and the lane is mapped again, up to eight rounds, and
the stage stops when a lane cannot be served.

The old next state stays on its driver, which now also drives the join, and
the D pin of ``clip_live`` moves to the join's output. The stage checks that
no cell was added, moved or resized, and takes the wires off every net that
gained or lost a pin, the tie nets of the groups used among them. It then
times every changed register at SS on the placement estimate and stops below
+25 ps there. The estimate read 77 to 146 ps at ``clip_live`` in the ECO
design, where sign-off read 89 to 129 ps, so 25 ps on the estimate keeps the
+5 ps target. The report (``map/map.txt``) gives each used spare, its group,
its held inputs and its distance to the cone.

Spares and gates
~~~~~~~~~~~~~~~~

The first ECO used 103 of the 1,320 spare gates. Each lane's cone needs 12
spares, 11 for the reMask OR, whose first level takes the inverted inputs in
pairs, and one join. In the map stage of run m2 the lanes had these spares
free within reach, after every lane's join was taken, and used these:

.. list-table::
   :header-rows: 1
   :widths: 6 10 8 40 16 10 10

   * - Lane
     - Free in reach
     - Gates
     - Spares of the reMask OR
     - Join spare, um from the register
     - Setup before, ps
     - Setup after, ps
   * - 0
     - 37
     - 12
     - 1 AO21x1, 1 AO22x1, 1 AOI21x1, 2 MAJx2, 2 NAND2x1, 3 OAI21x1, 1 OR2x2
     - OA21x2, 15.1
     - +94.5
     - +43.5
   * - 1
     - 75
     - 12
     - 2 AO21x1, 2 AOI21x1, 2 MAJx2, 2 NAND2x1, 1 OA21x2, 2 OAI21x1
     - OA21x2, 4.2
     - +128.1
     - +101.0
   * - 2
     - 55
     - 12
     - 1 AO21x1, 1 AO22x1, 2 AOI21x1, 2 MAJx2, 2 NAND2x1, 2 OAI21x1, 1 OR2x2
     - AO21x1, 11.3
     - +76.7
     - +26.9
   * - 3
     - 82
     - 12
     - 1 AO21x1, 1 AO22x1, 2 AOI21x1, 1 MAJx2, 2 NAND2x1, 1 OA21x2, 2 OAI21x1, 1 OR2x2
     - AO22x1, 9.9
     - +145.6
     - +86.4
   * - 4
     - 80
     - 12
     - 2 AO22x1, 2 AOI21x1, 1 MAJx2, 3 NAND2x1, 2 OA21x2, 1 OAI21x1
     - AND2x2, 7.6
     - +132.9
     - +90.7
   * - 5
     - 51
     - 12
     - 1 AO22x1, 2 AOI21x1, 1 MAJx2, 1 NAND2x1, 1 OA21x2, 3 OAI21x1, 2 OR2x2
     - AO21x1, 11.5
     - +134.4
     - +81.7

Every lane has at least three times the spares it needs in reach, and at
least two masters for each function it uses, so a lane whose groups lack one
master is served by another. Lane 0 has the fewest, because its capture flops
stand at the north edge beside its table macros, and lane 2 keeps the least
setup slack, because the spares beside its register were used by the first
ECO.

Timing
~~~~~~

The old path into ``clip_live`` gains the join spare and its short wire,
and the worst setup path into the register loses 27 to 59 ps on the
placement estimate. Lane 2 keeps the least, +26.9 ps. The reMask branch runs
from a capture flop through four levels of spares near the capture flops and
then across the lane to the join, up to about 115 um, driven by an x1 spare.
It is the slower branch on some lanes and is covered by the same check. At FF
the reMask branch passes at least three spares and the long wire, and the old
branch only becomes slower, so neither should set the design's worst hold
path. At sign-off in run m2 the six ``clip_live`` registers read +37.6 ps
(lane 2) to +94.7 ps of setup at SS and +81.0 to +106.4 ps of hold at FF,
and the worst setup path of the design stays the west port path (+17.2 ps at
SS in runs m2 and m3). Run m2 lost 0.4 ps of FF hold at a beam map SRAM
input, after its incremental router had changed 12 clock nets, and run m3,
which moves no other wire, keeps the ECO design's worst hold path and its
+5.1 ps (final stage).

Slew is judged on the extracted routes. New wires add coupling to the
unchanged nets beside them, so a net that the ECO design held just under 80%
of the slew limit can pass it. The fix stage gives each signal net over 80%
at SS the free spare buffer nearest its driver, within 20 um, which takes
every load, and routes the changed nets with the route stage's script.
It stops on a clock or supply pin over 80%, which a spare buffer cannot
mend.

Routing
~~~~~~~

The incremental router of the ECO takes up the changed nets, but rips up and
routes again any neighbour in its way, clock nets among them, and walks the
whole die in each pass. On run m2's mapping it changed 217 nets, 37 beyond
the 180 changed ones, 29 of them clock nets, in 26 minutes of detailed
routing. The route stage therefore writes the mapped database as DEF and
turns every unchanged net into special wiring with the same shapes
(``flow/metal_held.py``), widths from the technology or the net's
non-default rule and ends extended by half the width as in regular wiring.
An OpenROAD session of its own reads that DEF and routes the changed nets
alone on M2 to M7 (``flow/metal_held_route.tcl``), so every other wire is a
fixed shape to it, and stops on any violation. Only the changed nets' routing
is read back from its DEF, and the route stage writes it into the database
with OpenDB's wire encoder. A trial limited to M4 and below, which would have
left M5 to M7 and their vias unchanged, kept one violation through its last
passes, so the changed nets may use M5 to M7 as well.

Nets routed again
~~~~~~~~~~~~~~~~~

Each lane changes its 12 input nets, 11 nets inside the cone, ``old_d`` and
``new_d``, and the tie nets of every group that it uses lose or gain pins,
180 nets at the map stage of run m2, and the slew repair changes three more
for each net that it buffers. Since no other net is routed again, the
ceiling of 400 allows the 180 and a repair of up to 70 nets, with room left.

Masks
~~~~~

The base layers stay, so a respin needs new masks only for the metal and via
layers that the route changes. ``scripts/layers_changed`` compares the
routing of the ECO design's final DEF with that of the metal ECO design, layer
by layer, counts the nets whose wires or vias differ on each, and names the
clock nets among them, of which there should be none. Sign-off's frozen
check holds the base layers, the clock tree cells, the pins, their order, the
outline, and M8, V7, V8 and M9 to the ECO design's database.

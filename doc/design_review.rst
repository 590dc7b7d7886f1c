Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan and the
requirements alone. Each finding below is a failing case that was worked
through the plan, with the fix that the specification now carries and the
test or run that covers it. Test names are runs of the top-level testbench
(``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The high section of a beat went through the FIFO, parse, beam map,
       broadcast, lane and write, and was written at edge 11, so the rule
       that both sections are stored by edge 10 never admitted a section beat.
     - high
     - Bypass register with the beam map addressed straight from it. The low
       section is written at edge 8 and the high one at edge 9.
     - ``admission``: a tick 10 cycles after acceptance sends both sections,
       and back-to-back beats keep one section a cycle
   * - R2
     - A tick during an unfinished build let the next-but-one symbol into the
       parity being read, so a lane write and a builder read met on one
       single-port table, and new bits were sent beyond the announced count.
     - high
     - Parities are free, open or closed. A closed parity is never written,
       and a message for it waits at ingress. A builder queues one tick.
     - ``busy_tick``: ``eg_tready`` low across a tick, and ticks closer than
       a symbol's drain time, on RTL and on the final netlist of run r3
   * - R3
     - Gated flops missed the synchronous reset and sent stale sections after
       it. A beat was accepted at the edge at which the logic behind
       ``in_tready`` was reset.
     - high
     - Enables are forced on during reset and for one cycle after. ``rst_n``
       is synchronized on both edges, and ``in_tready`` and ``eg_tvalid``
       close one edge before the logic is reset.
     - ``reset`` on RTL and netlists, and the four-state reset simulation,
       both passing on the final netlist of run r3
   * - R4
     - A window change while sections were stored broke PRB order, or
       replaced an entry with an unrelated section.
     - medium
     - Windows and carrier size are shadowed for each parity when it opens.
     - ``window_write``
   * - R5
     - A skipped tick left sections of its symbol in the table, and a later
       tick sent them with its own.
     - medium
     - Each parity carries a symbol tag, and a tick clears an open parity
       whose tag is neither the ticked symbol nor its successor.
     - ``skipped_tick``
   * - R6
     - The kit's SRAM models OR new data into old, so a rewritten table or
       beam map entry read back wrong, and the regfile model had the wrong
       ports.
     - medium
     - The project's own plain-overwrite models, named as each macro's
       model in the sign-off configuration.
     - ``rewrite``
   * - R7
     - M8 straps ran parallel to the M1 and M2 rails, so most rows had no
       connection to the grid.
     - high
     - Rails are joined by via stacks under vertical M9 straps, with M8
       straps joining M9 only.
     - ``check_power_grid`` in the power-grid stage, and the grid and drop
       checks of sign-off. Run r2 dropped 2.88% at a row segment end beside
       an SRAM, which led to the segment rule of the plan. Run r3 passes
       with 1.65% on VDD and 1.66% on VSS.
   * - R8
     - Four slice columns of 48.4 um with halos did not fit the 200 um given
       to them.
     - medium
     - The x budget is derived from macro and halo widths (column pitch
       about 50.5 um).
     - floorplan stage and the floorplan check script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A tick during a stalled walk found the walked parity tagged with the
       previous symbol and cleared it, so the message ended short of its
       announced count.
     - high
     - Only an open parity is cleared at a tick. A closed parity stays until
       every builder has sent it.
     - ``busy_tick``
   * - S2
     - After a reset of the block alone, the MAC went on in the middle of a
       message, and a data beat was parsed as a header. An egress message cut
       by the reset never ended.
     - high
     - The first message after a reset is discarded through its
       ``in_tlast`` and counted as ``resync``. The integration notes require
       the switch to drop partial messages when ``rst_n`` is asserted.
     - ``reset``
   * - S3
     - The first beat after idle met a stopped clock at the input register
       and was lost.
     - high
     - Input register and ``in_tready`` are on the free clock, and the
       ingress enable captures the transfer at its acceptance edge.
     - ``admission``
   * - S4
     - After a tick jump cleared a parity, sections still in the pipeline
       were written into it and sent with a later symbol.
     - high
     - Each section carries its symbol, and the table write is refused
       unless its parity is open for that symbol.
     - ``skipped_tick``
   * - S5
     - The numbering of the rewritten startPrbc was not defined, so the RU
       could apply every section of a window that does not start at PRB 0
       to the wrong PRBs.
     - medium
     - startPrbc on egress counts from the start of the RU's window, with a
       worked example in the interface specification.
     - ``random`` and ``drops``, against the reference model

ECO review
----------

The numPrbc = 0 change was reviewed from the requirements and the ECO
sections of the plan and the interface specification alone. The reviewer did
not see the RTL, so two findings (E1, E2) were faults of the text, which read
as if one term decided whether an RU is reached. Runs are of the ECO's bench
(``signoff/cps_eco.toml``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Carrier shrunk to 106 with RU 2's window at [200, 328), and a section
       of startPrbc 50 and numPrbc 200, read as reaching the window, so the
       RU would get a wrapped count. Likewise a window at [273, 401) with a
       carrier of 273.
     - high
     - The text gives the whole reach rule of the frozen lane: a window that
       starts at or beyond the carrier end is never reached.
     - ``full_carrier``, both cases as ordinary and as numPrbc = 0 sections
   * - E2
     - The lane change named only the window test, so the reach of an
       expanded section was ambiguous.
     - medium
     - The lane's live condition is written out in full, and the ECO changes
       only the section end that its terms read.
     - ``full_carrier``
   * - E3
     - A DU meaning the whole carrier with startPrbc 150 would get the rest
       of the carrier only.
     - medium
     - Rule kept: the range is [startPrbc, carrier end), and the reason is
       stated. No document gives another reading.
     - ``full_carrier``, the worked example at startPrbc 150
   * - E4
     - numPrbc = 0 with ef = 1 could be read as expanded and written.
     - medium
     - Such a section is dropped with the rest of its message and never
       expanded.
     - ``full_carrier``, with a hand mutant that lets it through caught
   * - E5
     - The width of the carrier size was not given, so a large value could
       wrap in the 11-bit section end.
     - medium
     - 10 bits, at most 1023, zero-extended, so nothing wraps. A carrier of 0
       writes nothing.
     - ``full_carrier``, carrier sizes 0 and 1023
   * - E6
     - The order of a configuration write against the opening of a parity,
       and whether windows are held per parity, were not stated.
     - medium
     - Both cite the frozen admission rules. A write and a shadow load never
       fall on one edge.
     - ``full_carrier``, a carrier write inside an open symbol
   * - E7
     - The ECO section named no verification.
     - medium
     - It lists the bench patch, the ECO's sign-off configuration with its
       frozen table, and equivalence with the resynthesized netlist.
     - ECO sign-off run
   * - E8
     - Spare cells and the cells the change needs were not sized.
     - medium
     - The plan gives the measured cone size and the spare rule, and the
       run record the cells added.
     - ECO run records
   * - E9
     - "Captured carrier size" could be read as the live register.
     - low
     - The signal is named: the lane's ``carrier_prbs``, loaded from the
       shadow of the section's parity.
     - ``full_carrier``
   * - E10
     - The reason given for the shadowed size did not hold as worded.
     - low
     - Reworded: every section of one symbol uses one carrier size.
     - none needed
   * - E11
     - The example showed no window filled to 128 PRBs.
     - low
     - A second example gives RU 1 numPrbc 128 for a section at PRB 0.
     - ``full_carrier``
   * - E12
     - The cap on the window length and the rate of expanded sections were
       not stated.
     - low
     - The text cites the 128 cap, and an expanded section is one section
       for each lane, so the rate and the per-symbol bound hold.
     - ``workload`` (3.0514 cycles a section)

Respin review
-------------

The SRAM clock offset, the hold margins by class, the spare groups and the
ECO's frozen table were reviewed from the requirements and the changed
sections of the plan alone, before run r5 was routed. H18 and H19 were found
by run r5's sign-off and its reports, not by the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Table macro on its builder's gate, earliest lane writer on the lane's
       gate, at FF. Read as nominal arrivals, the 120 ps offset leaves +2.6 ps
       of hold against the 14 ps aimed at, because the 5% derate on both
       branches was not counted.
     - high
     - The figures are timed arrivals with the derate inside them, which the
       plan now says. With them the offset gives about +18 ps. The offset is
       an upper aim, and the clock report gives the offset reached per pin.
     - run r5 record, SRAM clock table (offsets reached and hold at FF on the
       final database)
   * - H2
     - The ratio of FF to SS arrivals was given as 0.55 where its own figures
       give 0.567.
     - low
     - Corrected: 64 ps at FF is 113 ps at SS, and 120 ps at SS is 68 ps at FF.
     - none needed
   * - H3
     - The common-path credit of 11.5 ps does not fit a 5% derate on its own
       (8.1 to 8.4 ps would).
     - low
     - None. The figure is the timer's own late and early arrival at the
       gate, and sign-off times the paths themselves.
     - sign-off hold at FF, run r5
   * - H4
     - The offset is chosen on SS estimates only, wire delay does not scale
       from SS to FF as cell delay does, and nothing reported the landed
       offset.
     - medium
     - The clock tree stage reports the offset reached by each pin, and the
       run record gives it with the hold at FF on the final database.
     - run r5 record
   * - H5
     - The FIFO regfile's read address and enable are macro inputs too and
       lose setup with the offset, and no slack was given for them.
     - medium
     - The plan names them, and their setup at SS is taken from the final
       database.
     - run r5 record, SRAM clock table
   * - H6
     - 14 ps on global routes less the 12 ps lost to extraction leaves 2 ps,
       below the 5 ps of the routed repair.
     - medium
     - The SRAM class keeps 12 + 5 = 17 ps on global routes.
     - run r5, hold repaired on the routed database
   * - H7
     - A pin hold uncertainty replaces the clock's 8 ps, so the pin value
       must be 8 ps plus the class margin less the stage margin, set on
       every macro clock pin and removed before any report or write.
     - medium
     - Implemented so (the stage reads the 8 ps from the SDC), removed right
       after the hold repair. A test on release 1.0's database gave 15.4 ps of
       hold slack at a table input, 3.4 ps with 20 ps on the macro clock pin,
       and 15.4 ps again once it was unset.
     - run r5 stage tables
   * - H8
     - The routed clock edits come after the routed hold repair, which
       leaves 5 ps against the 4 ps target, and can move arrivals by a few ps.
     - high
     - Run r5 showed it: three endpoints at -0.8 ps at FF after the edits.
       A second pass of the routed repair, on its own extraction of the
       repaired routes, repairs them and finds no clock to edit.
     - run r5 record, sign-off hold at FF +4.7 ps
   * - H9
     - The routed clock slew fix is judged at TT, while a pin can be slower
       at SS.
     - medium
     - None. The limit is sign-off's clock-pin slew at typical (60 ps on
       ASAP7), so TT is the corner that counts.
     - sign-off clocks check, run r5
   * - H10
     - Nets created by the routed repair have no extracted wire until the
       final stage.
     - medium
     - None in this respin. The final stage extracts and times every corner,
       and sign-off judges them.
     - final stage and sign-off, run r5
   * - H11
     - A group's fifteen gates are far fewer than the ECO's 232 cells a lane,
       so that ECO cannot be metal-only.
     - medium
     - The plan says that the planned ECO is a base-layer change and that
       the spares serve small fixes.
     - run e3 record, spare gates used
   * - H12
     - A spare chosen before placement can sit 20 um to one side of the
       cell's fan-in and fan-out, and consecutive carry cells can come from
       groups 40 um apart, at about 2.5 ps a micrometre.
     - medium
     - Spares are matched after the new cells are placed, within 10 um of
       the placed cell, and a used spare is no longer dont_touch.
     - run e3 record
   * - H13
     - Nothing enforces the 20 um rule once registers move after the cover.
     - low
     - The cover uses 16 um, and the final stage reports the worst distance
       and the registers beyond 20 um.
     - run r5 record
   * - H14
     - A group's tie-low net has 35 loads, which a fanout limit would fail.
     - low
     - None needed: neither the SDC nor the Liberty views set a fanout limit.
     - sign-off electrical check, run r5
   * - H15
     - Spare flops are non-scan, outside the chains.
     - low
     - The plan says so. The floorplan check counts scan flops only.
     - CI floorplan check
   * - H16
     - Sign-off's frozen check passes a frozen cell that a later stage
       resizes in place.
     - medium
     - The plan says that the check catches moves and removals, and that
       resizes show in the figure ``cells_resized``.
     - run e3 record
   * - H17
     - The ECO's routed repair must place buffers on a database that carries
       fill.
     - medium
     - None needed: the routed repair takes fill out before it places and
       puts it back after.
     - run e3
   * - H18
     - Seventeen SRAM clock tap buffers beside the gates of the cluster at
       the die centre, each switching a branch of up to 140 um every cycle,
       gave 2.31% of static drop on VDD and 2.23% on VSS there.
     - high
     - Each tap stands 25 um from its driver on the line to its pin buffer.
     - run r6 record, sign-off drop on its first repaired database (VDD
       1.58%, VSS 1.54%); release 1.1 record (VDD 1.58%, VSS 1.54%)
   * - H19
     - The routed repair left a net of one load at 84% of the slew limit,
       since it splits nets across their loads, and the second pass then
       routed the whole die again for it.
     - medium
     - A net of one load gets a repeater halfway between driver and load,
       and so does a net of up to four loads that all lie farther from the
       driver than their box is long, since r6 split one such net of two
       loads and left its slew unchanged.
     - run r6 record (worst slew 257.3 ps, 80.4%, at a slew buffer's
       input); release 1.1 record (255.2 ps, 79.8%)

Metal ECO review
----------------

The reMask = 0 change and its metal-only implementation were reviewed from
the requirements and the new sections of the plan and the interface
specification alone, after the first mapping (run m1) and before any of it
was routed to completion. The reviewer did not see the RTL or the reports.
Bench runs are of the metal ECO design's bench
(``signoff/cps_metal_eco.toml``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The plan timed only the new reMask branch. The old next state of
       ``clip_live`` gains a spare gate and the wire to it, on a path that
       had 89 to 129 ps of setup slack in the ECO design. Run m1's mapping
       put lane 5's gate 40 um from the register, and the placement
       estimate read -85 ps there and -105 ps on lane 2.
     - high
     - The node that joins the old next state to the new logic is kept
       apart from the ABC mapping and takes the free spare nearest the
       register that has its function, the lane with the farthest nearest
       candidate first. The map stage times every changed register on the
       placement estimate and stops below +25 ps.
     - run m1 map (the failure), run m2 map and final timing
   * - M2
     - The path length was not bounded. A spare 20 um from any of the 13
       registers of a cone can stand far from the pins that it connects,
       and ABC's area mapping may chain the OR tree.
     - medium
     - ABC maps for the fewest levels first. Each gate takes the spare
       nearest the mean place of its wired pins, and the timing check of M1
       covers whatever the placement still gives.
     - run m2 map (levels and estimate by lane)
   * - M3
     - The plan said the shortest branch of the new path passes four gates.
       A tree over six first-level outputs has a leaf at depth two.
     - low
     - The plan gives at least three gates on the reMask branch and notes
       that the old branch only becomes slower.
     - run m2 final timing at FF
   * - M4
     - The router moves neighbours of the rerouted nets, clock wires among
       them, and the frozen check holds only the tree's cells, places and
       sinks.
     - medium
     - The route stage holds every unchanged net as special wiring in a
       routing session of its own, so only the changed nets are routed.
       ``scripts/layers_changed`` names any clock net whose routing changed.
       Run m2, with the incremental router, changed 29 clock nets.
     - runs m2 and m3 records
   * - M5
     - "Counts nothing" and the comparison with a section outside the
       carrier left open whether a counter ahead of the lanes sees the
       section.
     - low
     - The specification states that no counter of the block counts it.
       No counter before the lanes counts sections.
     - ``mask_zero``
   * - M6
     - The sentence on suppressed messages covered only an RU to which every
       section of a symbol had reMask = 0, and not one layer of several or a
       section outside the window beside it, nor the sequence ID.
     - low
     - The rule is given per symbol, layer and RU, with the sequence ID not
       advancing.
     - ``mask_zero``
   * - M7
     - ``in_tready`` for a message with reMask = 0 sections was not stated.
     - low
     - Admission never reads reMask, so ``in_tready`` is that of the same
       message with every reMask set.
     - ``mask_zero``, ``admission``
   * - M8
     - No stage repairs slew or antennas after the route, and a spare has
       no diode.
     - low
     - The route stage fails on any antenna violation. A fix stage on the
       extracted routes gives each signal net over 80% of the slew limit a
       spare buffer behind its driver, with rewiring only. In run m2 one
       unchanged net passed 80% through the coupling of new wires beside it.
     - run m2 route and fix
   * - M9
     - The ceiling of 400 nets routed again was not derived in numbers.
     - low
     - The plan gives 180 nets at the map stage and three for each net that
       the slew repair buffers. With the changed nets routed alone, no
       neighbour adds to them.
     - runs m2 and m3 sign-off figure ``nets_rerouted``
   * - M10
     - Making the metal ECO a level of ``make signoff`` lets a miss there
       hold up the two designs that the requirements name.
     - low
     - None. Release 1.2 is one sign-off of three designs. ``make signoff``
       runs with ``-k``, so a miss of the metal ECO design leaves the other
       two verdicts whole.
     - ``make signoff``

Reset repair review
-------------------

Two faults of the frozen RTL were found by failing tests after release 1.1
(T1, T2). Their repair and the rewritten reset rules were then reviewed from
the requirements, the plan's clocking and reset section and the interface
specification's Reset and Ticks sections (P1 to P4), and every clock domain's
request was checked against each step of its unit by a simulation of two
copies of the design, one with the ingress, beam map, lane and builder
domains always clocked, that found no other gap.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A section beat with tkeep 0xff00 that follows a header, a beat with
       tkeep 0x0000 or a pause of three cycles or more read its beam row with
       the beam map clock stopped. The section took the row that the SRAM
       read last, a wrong beamId or a disabled entry, and no counter showed
       it.
     - high
     - The parser flags the read of a high section one cycle ahead
       (``section_high_next``), and the beam map requests its clock from it.
       ``cps_top`` checks on the free clock that every domain's steps fall at
       edges its gate lets through.
     - ``high_section``, in the run ``rewrite,high_section``
   * - T2
     - A pulse of ``rst_n`` sampled low at one edge reopened ``in_tready``
       and ``eg_tvalid`` at edge R + 4, the first reset edge, so a beat was
       taken on each port while the logic behind it was reset. After one or
       two reset edges the egress node's select and beat, which have no
       reset, still held a beat of the cut message, and ``eg_tkeep`` and
       ``eg_tdest`` took it.
     - high
     - Reset is held for two edges after the synchronized pin is released,
       so every pulse gives at least three reset edges, and the ports are
       closed until the logic has left reset.
     - ``reset_pulse``, in the run ``reset,reset_pulse``, and the bench's
       port checks at every reset
   * - P1
     - A reset while a message leaves: its beats still complete at edges R
       to R + 2, so a switch that discarded the partial message as soon as
       it saw ``rst_n`` low took two headerless beats as the start of the
       next message.
     - high
     - The interface specification and the integration notes give the edges
       at which the switch must discard, R + 3 through X + 6, and say that
       ``eg_tvalid`` may fall without a transfer with ``rst_n`` already high.
     - None in this block's bench, which plays the switch by its own rule
   * - P2
     - The seven flops of the reset synchronizer are on no scan chain, so a
       fault that holds the internal reset or the port closing inactive is
       caught by no scan pattern.
     - medium
     - None in this change, which adds no feature. Release 1.1 kept its four
       such flops off the chains in the same way. Taking the five flops
       behind the two synchronizing stages onto the chains is left for a
       later change.
     - Not covered
   * - P3
     - The integration notes' reset table said every other flop is reset,
       which reads as alternate flops, while ``eg_tdata`` and the other data
       registers have no reset.
     - low
     - The row names every flop that has a reset, and the interface
       specification says that ``eg_tdata`` has no defined value while
       ``eg_tvalid`` is low.
     - Reading
   * - P4
     - The bench never held ``rst_n`` low for fewer than six samples, and
       checked the ports only while ``rst_n`` was low.
     - low
     - The bench checks both ports from R + 3 through X + 6 at every reset
       and gives the model no tick sampled from R through X + 5. Pulses of
       one, two and five edges run in mid-traffic. Back-to-back pulses with
       one high sample between them are not run.
     - ``reset_pulse``

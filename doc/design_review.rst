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

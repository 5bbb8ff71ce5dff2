Design review
=============

The plan was reviewed before any design work, and read a second time
later. Concrete cases were worked through it step by step and its budgets
were recomputed. Each row below
gives the failing case, its severity, the fix now in the design (or the
reason for none) and the test or run that covers it. No requirement was
eased. Runs named here are runs of the top-level testbench.

The plan review
---------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 12 30 13

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Freshness judged per slice. Single-packet messages on slice 0 send
       an emptying ``SET`` every few cycles, each climbing for most of a
       round trip, so slice 0 never counts as settled. A 100-byte message
       waiting there is never pulled while the list drains.
     - breaks smallest-first
     - The engine records the climbing ``SET`` operations of each slice
       and uses a root unless a ``SET`` for that root's own ID is
       climbing. A message that completes on its first packet sends no
       ``SET`` and writes no total.
     - ownership run
   * - R2
     - A root is pulled while its own decrease is still climbing (bank
       960, root still 1,000). It enters the list with the old key, at
       the wrong rank and with a grant offset 40 bytes short that may
       never be corrected.
     - breaks grant order and offsets
     - The same record. A root whose own ID has a ``SET`` climbing is not
       used, so a pulled key always equals the bank's.
     - ownership run, with the model checking every descriptor's offset
   * - R3
     - A slice yields one pull per round trip, while back-to-back
       completions of listed messages fed from one slice need one every
       2 to 4 cycles. The list can drain below ``degree``.
     - risk (refill rate)
     - No FIFO stage on the operation and root paths, only the port
       registers, for a round trip of about 16 cycles. The admission rule
       of the second reading's first case serialises pulls across slices,
       so the whole list refills at one message per round trip (16.07
       cycles per message in the refill run). The specification states
       this. The arrival rate is not affected.
     - refill run, whose figure the specification quotes
   * - R4
     - The total banks have no write mask, so first packets take both
       cycles of their slots. A message pulled from a slice then waits for
       its total through a long stream of first packets while larger new
       messages are granted.
     - breaks smallest-first
     - A pulled message enters the list at once with its total pending.
       Pending-total reads come before first-packet writes, which wait in
       a write buffer that later reads see. A later packet reads its total
       together with its remaining length.
     - totals run
   * - R5
     - Grants fired only on arrivals. Raising ``degree`` from 1 to 8,
       writing the window to 0 and back, or a reset of the AXI domain
       alone leaves places 2 to 8 without grants.
     - breaks the grant rules
     - Each entry keeps the offset last sent, and an entry in the first
       ``degree`` places is due whenever its offset is above that.
     - config run, axi_reset run
   * - R6
     - The divide-by-two register on a scan chain stops ``clk_axi`` in
       shift mode. A reset of ``rst_n`` alone stops ``clk_axi`` and the
       forwarded clock, and without any reset the divider stays unknown
       in four-state simulation.
     - breaks scan and the reset checks
     - The divider is a scan exception and is reset only while both resets
       are asserted. The interface specification sets the power-up reset
       order.
     - scan shift simulation of every chain, four-state reset check,
       core_reset run (``s_axil_aclk`` keeps toggling)
   * - R7
     - The width is fixed by the pins, so a base outline of 1.6:1 becomes
       306 x 172 um, 1.78:1, once the south strip is given up.
     - breaks the outline target in the second revision
     - Base outline about 1.52:1 and second revision about 1.69:1.
     - floorplan check, which measures both outlines
   * - R8
     - The first sizes left out the macro halos. With 2 um halos the slice
       is about 8,700 um2 and the engine about 12,900 um2, which did not
       fit the first outline.
     - breaks the outline budget
     - Sizes include halos, and the first outline is about 306 x 201 um.
       The first synthesis replaces the figures.
     - first floorplan run
   * - R9
     - The cell-count limits are twice the planned sizes, so the size
       check alone would pass a slice far larger than planned.
     - risk
     - None. The limit is a ceiling, since synthesis settings alone move
       the count by half. ``FLOP_LEVELS`` still aims at the planned
       24,000, 20,000 and 10,000 cells.
     - cell counts recorded at every synthesis in the run table

The same review also corrected two budgets. The arrival-to-grant latency is
about 14 cycles once the partition port registers are counted, and the
engine's bank read-modify-write (about 0.8 ns) is its longest path.

A second reading of the plan
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 12 30 13

   * - Case
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - 1
     - A list with free room lets a long message in ahead of shorter ones.
       With ``degree`` at 8, slice 0 holding 460 messages of 1,000 bytes
       and the list drained to six entries, the first packet of a
       60,000-byte message takes place 7 and gets a full window at once,
       ahead of more than 450 shorter messages. A long root of another
       slice can get in the same way.
     - breaks smallest-first
     - A message enters the list, by an arrival or by a pull, only when
       its remaining length is no greater than the floor, a lower bound on
       the smallest remaining length in every slice (every other slice,
       for a pull). The floor counts each slice's root and its climbing
       ``SET`` operations with real keys.
     - order run
   * - 2
     - Grants lost between the engine and the grant FIFO. With one free
       place, ``gnt_ready`` low and eight entries made due by a window
       change, a ready that only means "not full" reaches the selection
       two cycles late, and a selected descriptor takes about three more
       cycles to reach the FIFO, so about five are on their way when ready
       falls. The lost ones are already recorded as sent and are not sent
       again, so their messages hang.
     - breaks grant delivery
     - The grant FIFO's ready to the engine means at least 8 free places,
       which covers the round trip of 6 transfers, and the FIFO takes every
       descriptor. The arrival link between the top and the engine follows
       the same rule (round trip of 5).
     - backpressure run
   * - 3
     - The offset last sent is lost when a message goes back to its slice.
       Granted up to 30,000 with a window of 20,000, pushed out by shorter
       messages, and pulled back after the window was lowered to 5,000,
       the message gets 15,000 next. With the window unchanged, 30,000 and
       the last-grant flag repeat. The plan left this open, so the transmit
       scheduler could not know what to expect.
     - leaves the interface undefined
     - The offset last sent restarts at zero every time a message enters
       the list. Descriptors can therefore repeat or fall, the transmit
       scheduler keeps the highest offset per message, and the interface
       specification says so. The testbench's model accepts it.
     - order run, config run
   * - 4
     - One total bank can be overbooked. Seven first packets of long
       messages and one completion every 16 cycles, all on one total bank,
       with two pulls per completion, need 17 bank cycles in 16. Pending
       reads go first, so delayed writes pile up (about 120 after 1,700
       first packets) and a short buffer overflows or stalls arrivals.
     - breaks total lengths and later offsets
     - Each total bank has a write buffer of four entries, and a pull
       starts only when its bank's buffer has room for the write that the
       pull may delay. Under such a load the refill slows and no total is
       lost.
     - totals run
   * - 5
     - ``s_axil_aresetn`` may arrive 1,100 ps after a ``clk_axi`` edge,
       later than the next ``clk`` edge at the divider, which samples on
       every ``clk`` edge. A multicycle exception would hide the failure,
       and a divider gone metastable would disturb ``clk_axi`` and the
       forwarded clock.
     - breaks the clock divider
     - ``s_axil_aresetn`` passes a two-flop synchronizer on ``clk`` before
       it gates the divider's reset. Only the path into the first flop is
       excepted from timing, and both flops are left off the scan chains.
     - the timing exception to the first synchronizer flop, four-state
       reset check

State of the cover
------------------

Every run of the top-level testbench that the tables name passed in the
sign-off runs signoff-slice-9, signoff-engine-7 and signoff-top-7, on the frozen RTL, together with the corners run: ownership (R1, R2),
totals (R4, case 4), config (R5, case 3), axi_reset and core_reset (R5,
R6), order (case 1, case 3), backpressure (case 2), refill (R3, with its
rate judged against 18 cycles per message), latency and workload. For R6
the project's scan shift check passes on every chain of the stitched
netlists, with the divider and the two synchronizer flops off the chains,
and the four-state reset check passes on the synthesized and on the
stitched netlists (route-3), where every chain ends on a flop that reset
decides. For case 5 the
maximum delay into the first synchronizer flop matches its path in the
sign-off's exception check, and the slice and engine sign-off runs pass
their timing checks, as does the top's whole sign-off (signoff-top-7). R7 and
R8 are held by the floorplan check (1.526:1 and 1.696:1, channels of 10 um),
and R9 by the cell counts in the run table.

The order run also holds the entry rule against the other slices. A
message enters the list only when it is no larger than every message in
the other slices, so a descriptor's rank is checked to be at least the
number of messages in other slices that were already shorter when its life
began. A ladder of waiting messages, with keys lowered in the other slices
while they still climb, makes that rule matter. The corners run reads
STATUS at every phase of ``s_axil_aclk`` around the end of the sweep, and
every run checks that STATUS.ready reads 0 while ``arr_ready`` is still
low.

The bench has these known weaknesses:

* The ladder's rounds are timed from the present pipeline delays. If those
  delays change, a round can miss its window and the run still passes,
  since nothing at the ports shows whether a round hit it.
* Entries 2 and 3 of the total banks' write buffers are never used by any
  run. The pull rule keeps each buffer at two words or fewer, so no legal
  traffic reaches them, and the buffer's depth of four words is untested
  beyond two.
* The workload run counts its rate in whole cycles per 100 arrivals, so it
  accepts about 0.25% below the stated sustained rate.
* In the RTL the STATUS check passes with no cycle to spare, since the read
  data and ``arr_ready`` change at the same edge.
* The mutants that survive are listed with their analysis in
  ``signoff/pending``. That analysis is reasoning, not a proof.

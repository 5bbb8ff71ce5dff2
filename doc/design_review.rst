Design review
=============

The plan was reviewed before any design work, and read a second time later.
The 1.0 GHz speed grade was reviewed when it was added. Concrete cases were
worked through the plan step by step and its budgets were recomputed. Each
row below gives the failing case, its severity, the fix now in the design
(or the reason for none) and the test or run that covers it. No requirement
was eased. A run named in the tables of the plan and its second reading is
a run of the top-level testbench.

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
       registers, for a round trip of 17 cycles. The admission rule of the
       second reading's first case serialises pulls across slices, so the
       whole list refills at one message every 18 cycles, the round trip
       and the wait for the slot's other cycle (17.21 cycles per message
       pulled in axi-reset-1, refill run, seed 1). The specification states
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
     - Sizes include halos, and the first outline was about 306 x 201 um.
       The first synthesis replaced the figures, and the measured outline
       is 285.66 x 187.20 um (specification, Area and outline).
     - first floorplan run
   * - R9
     - The cell-count limits are twice the planned sizes, so the size
       check alone would pass a slice far larger than planned.
     - risk
     - None. The limit is a ceiling, since synthesis settings alone move
       the count by half. The planned 24,000, 20,000 and 10,000 cells were
       an estimate that proved off. ``FLOP_LEVELS`` stays at 7, synthesis
       gives 6,456, 31,619 and 3,833 cells, and the die-area goals of RTL
       freeze now bound the size more tightly.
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

Findings for a later change
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 12 30 13

   * - Case
     - Finding
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - Entry 3 of each total bank's write buffer (a 128-bit word, its
       8-bit address and a valid bit, 137 flops a bank) is never filled by
       legal traffic, because the pull rule keeps the buffer at three
       words or fewer (see the weaknesses below). It is unused storage.
     - area
     - None in this release, whose RTL is frozen. A later area-recovery
       change can drop the entry, with the pull rule and the buffer's depth
       reviewed together.
     - corners run, which fills the third place and checks the pull rule

State of the cover
------------------

Every run of the top-level testbench that the tables name passed in each
whole sign-off of axi-reset-1, on the RTL of release 1.7: ownership (R1, R2), totals
(R4, case 4), config (R5, case 3), axi_reset and core_reset (R5, R6), order
(case 1, case 3), backpressure (case 2), refill (R3, with its rate judged
against 18 cycles per message pulled), latency, workload, errors and corners.
Each level's sign-off runs them in two of its checks.

.. list-table:: Where the testbench ran in release-7
   :header-rows: 1

   * - Sign-off check
     - What runs
     - Levels
   * - bench
     - the twelve runs on the RTL, seed 1, at 1.111 ns (1.112 ns applied)
       in the 900 MHz levels and at 1.000 ns in the grade's
     - all seven levels that ship, 12 of 12 runs each
   * - gatesim
     - the twelve runs with the level's synthesized netlist and then its
       routed netlist in place of its RTL, each from three random initial
       states and from all ones. A slice's netlist stands in all four slice
       places. Every other level stays RTL.
     - all seven levels, 24 of 24 items each

So each netlist was simulated inside the RTL of the other levels, never all
netlists together. The gate-level runs have no cell delays (no SDF is
read), the memories are our behavioural models in both kinds of run, and
the simulator is two-state, with the gate-level runs started from random
values or all ones. Timing therefore rests on the sign-off's timing checks
and on flat timing, and unknown values on our four-state reset check.

For R6, the scan shift check passes on every chain of the stitched
netlists with the divider and the two synchronizer flops off the chains,
and the four-state reset check passes on the synthesized netlists and on
the stitched netlists after placement, where every chain ends on a flop
that reset decides. In release-7 both ran on the base (``checks``), on
each ECO'd top's routed netlist with the partitions' placed netlists
(``checks-eco1``) and on the grade (``checks-1ghz``). For case 5 the maximum
delay into the first synchronizer flop matches its path in the sign-off's
exception check, and every level passes its timing checks in its whole
sign-off. R7 and R8 are held by the floorplan check (1.526:1 and 1.696:1,
channels of 9.99 to 10.19 um in release-7), and R9 by the cell counts in the
run table.

The order run also holds the entry rule against the other slices. A
message enters the list only when it is no larger than every message in
the other slices, so a descriptor's rank is checked to be at least the
number of messages in other slices that were already shorter when its life
began. A ladder of waiting messages, with keys lowered in the other slices
while they still climb, makes that rule matter. The corners run reads
STATUS at every phase of ``s_axil_aclk`` around the end of the sweep, and
every run checks the edge at which ``arr_ready`` rises after each core
reset, and that STATUS.ready reads 0 before that edge and 1 from it on.
The backpressure run sends bursts into an idle block at both slot phases
and checks the exact number of transfers that the arrival port takes in a
row. The corners run also checks the pull rule of the total banks in a
long stream of first packets to one bank, where the second pull fills the
third place of the bank's write buffer. All of these checks ran in the
bench and gatesim checks above, so on the RTL and on every level's
netlists without delays.

The bench has these known weaknesses:

* The ladder's rounds are timed from the present pipeline delays. If those
  delays change, a round can miss its window and the run still passes,
  since nothing at the ports shows whether a round hit it.
* Entry 3 of each total bank's write buffer is never filled, so its logic
  is untested, and a mutant in the address compare of bank 1's entry 3
  survives. A pull starts only while its bank has at most one word buffered
  or read pending, and a pull delays at most one write. So at most two
  writes wait for pulls, and with the arrival in flight the buffer holds
  three words at most, which the corners run reaches. This is reasoning,
  not a proof.
* A mutant that loads the ID of climbing-table entry 12 (slice 1) on the
  falling edge of the clock survives. It would matter only if an entry
  were written again while its ``SET`` still climbs, which needs 32
  ``SET`` operations of one slice outstanding. A slice takes one ``SET`` a
  cycle, and each lands about 16 cycles after it leaves a queue of four, so
  at most about 20 are outstanding and no traffic reaches the case. This is
  reasoning, not a proof.
* A mutant that makes total bank 0's pull test read bank 1's read queue
  survives, and no legal traffic that shows it at the ports was found. The
  two differ only while another pull's total read is still queued, which is
  in the first two cycles after that pull, and two pulls never pass their
  tests two cycles apart in practice. After a pull its slice shows the
  pulled key as climbing, and ties go to the lower slice, so a second
  candidate must become usable in the one cycle between two tests, while a
  ``SET`` from an arrival reaches a root only in the other phase. A full
  list can shift a ``SET`` by a cycle through a returned entry, but then
  both pulled messages lie below the granted places, and an earlier pull
  changes nothing that the ports show. Even then no total is lost, since
  the write buffer holds four words at most. This is reasoning, not a
  proof.
* The bank-room case of the corners run expects exactly two of its three
  waiting messages granted during the stream. That follows from the
  present round trip of a pull, since five pulls on the other bank must
  cover the 32 completions that come before the stream. If the round trip
  shortens by several cycles the case fails and must be retimed.
* The workload run counts its rate in whole cycles per 100 arrivals, so it
  accepts about 0.25% below the stated sustained rate.
* The STATUS check has no cycle to spare, since the interface
  specification makes STATUS.ready rise at the edge at which ``arr_ready``
  does. It rests on the status copy loading only at edges where
  ``s_axil_aclk`` falls. It passed on the top's netlists in the gatesim
  check, but never in a simulation with cell delays, so only static timing
  covers that edge.
* The survivors analyzed above are those of the top's run over all
  modules (survivors 8, 10 and 12 in release-7). That analysis is
  reasoning, not a proof. Every mutant check passes its bar (all modules:
  28 of 30 in the slice, 27 of 30 in the engine and at the top; control:
  20 of 20, 15 of 20 and 15 of 20), so no survivor has a pending row. The
  other survivors that the reports list (two of the slice's own run, three
  of the engine's, and five control survivors each in the engine's and the
  top's runs) have had no analysis of their own.
* Two branches are never taken in the top's coverage in release-7: the
  pop of a total bank's read queue while it holds two reads
  (``gsch_engine_banks``, line 288), which the fourth point explains, and
  the forwarded key in a slice's leaf (``gsch_slice_leaf``, line 82). The
  slice's own sign-off reports all 51 of its branches covered; why the two
  reports differ has not been looked into.

Review of the 1.0 GHz speed grade
---------------------------------

The review was one reading of the requirements and the whole
specification, which worked cases through the grade's budgets. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 40 12 30 13

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The grade's partitions keep the base's die-area goals, and the slice
       stood at 52.1% at RTL freeze. Inside its goal a slice has room for
       only about 13 um2 (1%) more cell area at 52%, and the engine for
       under 2% at 46%, while synthesis at the shorter period and its
       repair add area.
     - breaks the outline if the grade is held to the utilization of RTL
       freeze
     - The partitions keep the cores of RTL freeze (``plan_frozen_core``).
       Timing closes with Vt swaps first, which keep the footprint, within
       the 25% SLVT limit, and then with sizing and buffering. Utilization
       is measured and recorded at every stage instead of being held to
       52% and 46%.
     - the floorplan check of the grade's partitions (``make
       check-floorplan-gsch_slice_1ghz`` and
       ``check-floorplan-gsch_engine_1ghz``, whose ``frozen_core`` item
       holds the core and which print the measured utilization), and the
       utilization in the grade's run record (grade-1)
   * - G2
     - Port times taken without the 35 ps of uncertainty (550, 390 and
       900 ps) overstate the block's share. Arrivals, grants and AXI4-Lite
       have 515, 355 and 865 ps, and the AXI4-Lite outputs lose about
       85 ps more because their ``clk_axi`` registers lag the
       ``s_axil_aclk`` pin. ``arr_valid`` had +39.8 ps at SS on the second
       revision's placement at 1.111 ns, which becomes about -71 ps at
       1.0 ns.
     - risk
     - The budgets are restated in the specification. Like ``gnt_ready``,
       the arrival inputs go straight into a register at their edge if the
       top's placement leaves them short.
     - the sign-off slack and sdc checks of ``gsch_top_1ghz``, and the
       placement section of the grade's run record (grade-1) with the port
       paths
   * - G3
     - The grade engine's cell ceiling of 64,000 lies above the base's
       40,000 for the same RTL, so the size check passes a larger engine
       in the grade.
     - risk
     - None. Every ceiling of the grade is twice that level's count at
       900 MHz (6,456, 31,619 and 3,833 cells), since the requirements'
       estimates proved off and synthesis for speed alone can add half. At
       40,000 an engine that grew by half (31,619 x 1.5, about 47,400
       cells) would fail. The slice and top ceilings are far below the
       base's.
     - the cell counts in the synthesis section of the grade's run record
       (grade-1) and the sign-off size check
   * - G4
     - The bound on ``s_axil_aresetn`` is one ``clk_axi`` period, which is
       2,222 ps in release 1.2. A constraint file copied from the base
       would keep that figure, and its written reason would no longer hold
       at a period of 2,000 ps.
     - risk
     - The grade's constraints bound the path at 2,000 ps, and the grade
       top's limits cap the longest ``set_max_delay`` at 2.0 ns.
     - the sign-off sdc check of ``gsch_top_1ghz``, whose limit bounds the
       longest ``set_max_delay`` at 2.0 ns

These cases were worked and passed, so they are left as they are: the
forwarded clock's output delay of 286 ps (its edge must be at the pin by
679 ps, and aclk-port-1 has it at 483 to 626 ps at SS with 10 to 92 fF on
the pin), insertion and skew at SS, hold at FF, which does not depend on
the period, and static drop with the memories' power scaled by 1.111
(about 1.61% in the top and 0.83% in a slice from the base's figures,
2.44% together, against 2%, 1% and 3%).

The checks in the last column run on the grade's build. Their results are
recorded in the grade's run record (grade-1) and in its whole sign-offs
(signoff-slice-1ghz-1, signoff-engine-1ghz-1 and signoff-top-1ghz-1, then
release-6 and release-7), not in this table. Every one of them passed in
release-7, the top's sign-off apart from its M4.W.3 'tool:' row.

Release runs (release-1, release-2)
===================================

The release run is ``make signoff`` on a clean clone of the repository with
an empty build folder. It synthesizes and lays out both revisions at every
level to GDS, runs the whole sign-off of the slice, the engine, the base top
and the second revision's top one at a time, then the own checks, the
hand-off views and the fault cases of the own checks. Each step's log and a
summary stay in ``build/signoff/``. A step counts as passed only on exit 0
and, for a sign-off, SIGNOFF PASS.

release-1 (commit c7ff0f8)
--------------------------

The first release run took 4,031 s and passed 22 of 24 steps. The base top
was OPEN on the M4.W.3 tool row alone. The second revision's sign-off
failed on its record check alone::

    FAIL  record       10 of 11 items passed, 0 s
            fail listed: 8 figures are not in runs/signoff.csv (--record writes them): bench_cycles_per_100_arrivals, ...

Its row in runs/signoff.csv had been written by a run with ``--only
placement,size,routing,power,slack --record``, which leaves out the
figures of the bench, constraint checks and the outline goal. Those eight
were then recorded with ``--only bench,constrained,exceptions,sdc`` and
``--only placement,goals`` (commit 8c37875). Every layout of release-1 was
byte-equal to the layouts in the working build folder (final DEFs compared
by hash), so nothing else moved.

release-2 (commit 8c37875)
--------------------------

The second release run took 4,516 s (75 minutes) and passed 22 of 24
steps. The two that did not pass are the tops' sign-offs, each SIGNOFF OPEN
on its 'tool:' row alone::

    OPEN  drc          3 of 4 items passed, 1004 s    (gsch_top)
            fail rule/M4.W.3: 2064 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    SIGNOFF OPEN gsch_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN gsch_top-rev2 (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults

The full step list is in ``release-2-summary.txt`` and the excerpts of the
four sign-offs in ``release-2-slice.txt``, ``release-2-engine.txt``,
``release-2-top.txt`` and ``release-2-top-rev2.txt``.

.. list-table:: Whole sign-offs in release-2
   :header-rows: 1

   * - Figure
     - gsch_slice
     - gsch_engine
     - gsch_top
     - gsch_top-rev2
   * - verdict
     - PASS
     - PASS
     - OPEN (M4.W.3, tool row)
     - OPEN (M4.W.3, tool row)
   * - setup / hold slack, worst over modes and corners
     - +64.3 / +10.1 ps
     - +26.7 / +7.2 ps
     - +22.0 / +11.2 ps
     - +46.6 / +10.3 ps
   * - static drop VDD / VSS
     - 0.75% / 0.70%
     - 0.29% / 0.26%
     - 1.39% / 1.45%
     - 1.44% / 1.45%
   * - power at TT
     - 43.3 mW
     - 32.9 mW
     - 207.4 mW
     - 207.4 mW
   * - mutants, all / control
     - 28 of 30 / 20 of 20
     - 27 of 30 / 15 of 20
     - 27 of 30 / 15 of 20
     - 27 of 30 / 15 of 20
   * - die area (goal)
     - 5,017.9 um2 (at most 5,045)
     - 17,901.7 um2 (17,720 to 18,085)
     - 53,475.6 um2 (at most 53,750)
     - 48,128.0 um2, 285.66 x 168.48 um, 1.6955:1
   * - M4.W.3 markers
     - 0
     - 0
     - 2,064
     - 1,507 (other windows sampled)

The second revision's frozen check found ports, logic, pins and pin order
unchanged from the base's final DEF, and its record check now passes with
all 17 figures.

.. list-table:: Own checks in release-2
   :header-rows: 1

   * - Check
     - Base
     - Second revision
   * - floorplan and scan (every level)
     - pass
     - pass, outline 1.696:1 with the strip ceded
   * - insertion and skew at SS, clk
     - 325.4 ps, 59.5 ps (limits 595, 100)
     - 334.0 ps, 67.6 ps
   * - insertion and skew at SS, clk_axi
     - 514.3 ps, 3.3 ps (limits 714, 100)
     - 531.5 ps, 2.5 ps
   * - flat timing, setup at SS and hold at FF, func
     - +47.4 ps, +10.3 ps
     - +47.4 ps, +10.3 ps
   * - flat timing, setup at SS and hold at FF, shift
     - +597.1 ps, +10.3 ps
     - +579.0 ps, +10.3 ps
   * - scan shift
     - 4, 8 and 27 chains (slice, engine, top)
     - 27 chains, 22,043 flops
   * - four-state reset
     - no unknown control output, synthesized and placed netlists
     - the same, placed netlist
   * - SLVT share (slice, engine, top)
     - 2.0%, 3.1%, 4.9%
     - 4.6%
   * - M4.W.3 markers off the memories' supply pins
     - 0 of 2,064
     - 0 of 1,507
   * - pin comparison against the base
     - 257 pins equal (base against itself)
     - 257 pins equal in DEF and LEF

The fault cases ran too: ``check-pins-fault`` (a pin moved by 0.128 um),
``check-pins-frame-fault`` (a LEF whose frame fits no die) and
``check-blackbox-markers-fault`` (a marker off every pin) each passed,
which means the check under test failed as it should.

Every final DEF of release-2 equals, by hash without the header line, the
one of release-1 and of the working build folder, and the pictures made
from it (``make pictures``) equal those committed in runs/. Not run in the
release: the early sign-off and the slice's placed equivalence proof, which
CI runs (1,154 s on a fresh clone of 8c37875 with an empty home folder, 8
passed, 0 failed, while release-2 shared the machine).

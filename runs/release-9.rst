Release run release-9 (ECO 2)
=============================

``make signoff`` on a clean clone of commit ab59bc4 with an empty build
folder, 68 of 75 steps in 10,185 s of steps (2 h 50 min of wall clock,
``release-9-summary.txt``). It was the first release
run with ECO 2: the seven ECO 2 levels were its whole sign-offs, and the
hand-off was built from them. CI (``.ci/run`` on another fresh clone of
ab59bc4, empty home folder) shared the machine and passed, 12 of 12 steps
in 1,255 s.

Every ECO 2 sign-off failed, each on the record item, which compares the
run's figures with ``runs/signoff.csv``. That file had no row for the new
levels, since no run with ``--record`` had been made for them::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gsch_slice-eco2: run once with --record, and commit it
    SIGNOFF FAIL gsch_slice-eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

A top's levels item then failed too, since it reads its partitions'
reports::

    FAIL  levels       0 of 2 items passed, 0 s
            fail gsch_slice: build/signoff/gsch_slice-eco2/report.json says FAIL
            fail gsch_engine: build/signoff/gsch_engine-eco2/report.json says FAIL
    SIGNOFF FAIL gsch_top-eco2 (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

Every other check passed at every level. drc passed at the three tops,
which release-8 had left open on M4.W.3 alone::

    gsch_top-eco2       PASS  drc   3 of 3 items passed (111 of 551 windows)
    gsch_top-rev2-eco2  PASS  drc   3 of 3 items passed (99 of 493 windows)
    gsch_top_1ghz-eco2  PASS  drc   3 of 3 items passed (111 of 551 windows)

The rows were then written by a whole sign-off of each ECO 2 level with
``--record`` in the working checkout, on the same sources, and committed
(commits 98fa122 and later). Each of those runs judges every check but
record, which it writes.

.. list-table:: ECO 2 levels against the levels they replace (release-8)
   :header-rows: 1

   * - Level
     - Setup, hold (ps)
     - Drop VDD, VSS
     - Power (mW)
     - release-9
     - Run with ``--record``
   * - ``gsch_slice-eco2`` (``gsch_slice``)
     - +64.3, +10.1 (same)
     - 0.75%, 0.70% (same)
     - 43.34 (same)
     - FAIL, record
     - PASS
   * - ``gsch_engine-eco2`` (``gsch_engine``)
     - +26.7, +7.2 (same)
     - 0.29%, 0.26% (same)
     - 32.86 (same)
     - FAIL, record
     - PASS
   * - ``gsch_top-eco2`` (``gsch_top-eco1``)
     - +20.4, +11.3 (same)
     - 1.39%, 1.45% (same)
     - 207.45 (same)
     - FAIL, record and levels
     - PASS
   * - ``gsch_top-rev2-eco2`` (``gsch_top-rev2-eco1``)
     - +34.4, +10.3 (same)
     - 1.44%, 1.45% (same)
     - 207.43 (same)
     - FAIL, record and levels
     - PASS
   * - ``gsch_slice_1ghz-eco2`` (``gsch_slice_1ghz``)
     - +124.1, +10.6 (same)
     - 0.83%, 0.78% (same)
     - 48.24 (same)
     - FAIL, record
     - PASS
   * - ``gsch_engine_1ghz-eco2`` (``gsch_engine_1ghz``)
     - +64.1, +13.2 (same)
     - 0.37%, 0.29% (same)
     - 36.70 (same)
     - FAIL, record
     - PASS
   * - ``gsch_top_1ghz-eco2`` (``gsch_top_1ghz``)
     - +10.4, +11.1 (same)
     - 1.55%, 1.61% (same)
     - 231.06 (same)
     - FAIL, record and levels
     - PASS

Every figures line of release-9 equals release-8's for the level that it
replaces. The excerpts are ``release-9-*.txt``.

Own checks and hand-off
-----------------------

Every own check and all 19 fault cases passed. ``check-eco2-target``
found 602 redrawn vias in each slice and 2,628 in each engine, all on
memory supply pins, and ``check-eco2-top-defs`` the three tops' DEFs equal
to release 1.4's. ``check-shipping-defs`` still found the seven levels
that ECO 2 starts from equal to release 1.4's, so make rebuilds the
released databases unchanged. The hand-off was built from the ECO 2
levels, and the SDC, model, chip-context, pin and names checks passed on
it (253 GDS structures shared by both grades and equal).

Against release-8's hand-off, these views differ:

* the partitions' DEF and database, in the redrawn via's definition line
  alone
* the tops' GDS, which holds the partitions' GDS
* the partitions' SPEF, in the last printed digit of a few capacitances
  (slice 2 to 4 values, engine 39 to 59, at most 1e-9 pF)
* the engine's SS and FF Liberty of the base, in one pin capacitance
  (``root2_key[1]``, 0.000001 fF)
* every SDC's first line, which names the database it was resolved on,
  and the model and context reports, which each check rewrites

Every netlist, LEF and the tops' Liberty and SPEF are equal byte for byte,
and so are the SDCs below their first line.

Not run
-------

A release run with the recorded rows, which is what release 1.6 waits for,
and a whole sign-off under another seed of the drc windows.

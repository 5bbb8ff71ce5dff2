Release run release-10 (release 1.6)
====================================

``make signoff`` on a clean clone of commit be35d6e with an empty build
folder: 75 of 75 steps passed, in 9,021 s of steps (``release-10-summary.txt``)
and 2 h 30 min of wall clock, with 6.7 GB in its largest process, as
``/usr/bin/time -v`` measured the make command. It is release
1.6's run. CI (``.ci/run`` on another fresh clone of be35d6e, empty home
folder) shared the machine for its first 19 minutes and passed, 12 of 12
steps in 1,151 s.

Against release-9's commit (ab59bc4), be35d6e adds the rows of
``runs/signoff.csv`` that the seven ECO 2 levels' runs with ``--record``
wrote, takes out of ``signoff/pending`` the five M4.W.3 rows of levels
that no longer ship, and changes documents and run records. No RTL,
script, constraint or configuration changed. With the rows each sign-off's record item had figures to compare, and every
level passed it::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gsch_top-eco2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: Whole sign-off of each shipping level: release-8 (release 1.5), release-9 and release-10 (release 1.6)
   :header-rows: 1

   * - Level (replaces)
     - Setup, hold (ps)
     - Drop (worst rail)
     - Power (mW)
     - release-8
     - release-9
     - release-10
   * - ``gsch_slice-eco2`` (``gsch_slice``)
     - +64.3, +10.1
     - 0.75%
     - 43.34
     - SIGNOFF PASS
     - FAIL, record
     - SIGNOFF PASS
   * - ``gsch_engine-eco2`` (``gsch_engine``)
     - +26.7, +7.2
     - 0.29%
     - 32.86
     - SIGNOFF PASS
     - FAIL, record
     - SIGNOFF PASS
   * - ``gsch_top-eco2`` (``gsch_top-eco1``)
     - +20.4, +11.3
     - 1.45%
     - 207.45
     - SIGNOFF OPEN, M4.W.3 (1,960)
     - FAIL, record and levels
     - SIGNOFF PASS
   * - ``gsch_top-rev2-eco2`` (``gsch_top-rev2-eco1``)
     - +34.4, +10.3
     - 1.45%
     - 207.43
     - SIGNOFF OPEN, M4.W.3 (1,507)
     - FAIL, record and levels
     - SIGNOFF PASS
   * - ``gsch_slice_1ghz-eco2`` (``gsch_slice_1ghz``)
     - +124.1, +10.6
     - 0.83%
     - 48.24
     - SIGNOFF PASS
     - FAIL, record
     - SIGNOFF PASS
   * - ``gsch_engine_1ghz-eco2`` (``gsch_engine_1ghz``)
     - +64.1, +13.2
     - 0.37%
     - 36.70
     - SIGNOFF PASS
     - FAIL, record
     - SIGNOFF PASS
   * - ``gsch_top_1ghz-eco2`` (``gsch_top_1ghz``)
     - +10.4, +11.1
     - 1.61%
     - 231.06
     - SIGNOFF OPEN, M4.W.3 (1,948)
     - FAIL, record and levels
     - SIGNOFF PASS

The figures are release-10's. Every figure in each level's
``report.json`` equals release-9's but the testbench's run time
(``rtl_simulation_s``), and release-9's figures lines equal release-8's for
the level that each replaces. drc passed at the three tops on the windows
that sign-off drew (111 of 551 at the base and the grade, 99 of 493 at the
second revision), as in release-9. The excerpts are ``release-10-*.txt``.

Own checks and hand-off
-----------------------

Every own check and all 19 fault cases passed, as the summary lists.
``check-eco2-target`` found the ECO's 602 vias in each slice and 2,628 in
each engine, ``check-eco2-top-defs`` the three tops' DEFs equal to release
1.4's record, and ``check-shipping-defs`` the levels that ECO 2 starts
from equal to release 1.4's. The hand-off was built from the ECO 2 levels,
and the SDC, model, chip-context, pin and names checks passed on it.

Every hand-off view of both revisions and the grade equals release-9's
byte for byte (``diff -r`` of the two build folders' hand-off views).
The check reports differ only in the clone's path that they print. What
differs against release 1.5's views, and why, is in release-9's record and
in the integration notes.

With the release bars
---------------------

``make signoff`` ran the whole sign-offs without ``--release``, which
applies sign-off's release bars: nothing may be open, and an extra bench
(the slices' own testbench, ``gsch_slice_tb``) no longer counts towards
mutants and coverage. After release-10, each of the seven levels was run
again whole with ``--release`` in the same clone and build folder
(``signoff run signoff/CONFIG.toml --release -j 4 --out ...``, two to three
at a time). All seven were SIGNOFF PASS, with every report's ``release``
set (``release-10-bars.txt``). Every figure equals release-10's but the testbench's run time, and at
the two slices the bench figures without their own testbench:

.. list-table:: Slices' bench figures, release-10 against the run with ``--release``
   :header-rows: 1

   * - Figure
     - release-10
     - ``--release``
   * - mutants caught, all
     - 93.3%
     - 90.0%
   * - mutants caught, control logic
     - 100%
     - 95.0%
   * - branches covered
     - 100%
     - 98.0%

Both slices stay above the bars (26 of 30 and 14 of 20 mutants). From
the commit after release 1.6, ``make signoff`` gives every whole sign-off
``--release`` (``SIGNOFF_FLAGS``), so the next release run applies the
bars itself.

Not run
-------

A whole sign-off under another seed of the drc windows. The layout picture
was not drawn again, since the tops' DEFs are release 1.4's and ECO 2 only
redraws a via inside the partitions.

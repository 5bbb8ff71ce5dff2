Release run release-6 (release 1.3)
===================================

``make signoff`` on a clean clone of commit eee5015 with an empty build
folder, 7,079 s of steps (118 minutes), 50 of 53 steps
(``release-6-summary.txt``). The run now builds the 1.0 GHz grade's three
levels after the base and the second revision, runs their whole sign-offs
after the base's, then the own checks and hand-off of both grades, and
compares the base's final DEFs with release 1.2's. CI (``.ci/run`` on
another fresh clone of eee5015, empty home folder) shared the machine for
its first 23 minutes and passed, 12 of 12 steps in 1,383 s.

The three steps that did not pass are the tops' sign-offs, each SIGNOFF
OPEN on its 'tool:' row alone::

    SIGNOFF PASS gsch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gsch_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN gsch_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN gsch_top-rev2 (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS gsch_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gsch_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN gsch_top_1ghz (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

The excerpts are ``release-6-slice.txt``, ``release-6-engine.txt``,
``release-6-top.txt``, ``release-6-top-rev2.txt``, ``release-6-slice-1ghz.txt``,
``release-6-engine-1ghz.txt`` and ``release-6-top-1ghz.txt``.

The base and the second revision are as released. ``check-base-defs``
passed: their four final DEFs equal, byte for byte, those that release
1.2's sources build (``release-1.2-final-defs.sha256``). Release-5's own
build folder no longer exists, so that record was taken from a rebuild of
commit 8d9137e, whose design, scripts and configurations are f9bc806's; it
is not a comparison with release-5's files themselves. Their sign-off
figures equal release-5's. The grade's final DEFs equal those of grade-3
(``grade-1.rst``), built in the work folder before the run.

.. list-table:: Sign-off figures of the grade in release-6
   :header-rows: 1

   * - Figure
     - ``gsch_slice_1ghz``
     - ``gsch_engine_1ghz``
     - ``gsch_top_1ghz``
   * - setup, hold (ps)
     - +124.1, +10.6
     - +64.1, +13.2
     - +10.4, +11.1
   * - static drop, worst rail
     - 0.83%
     - 0.37%
     - 1.61%
   * - mutants caught
     - 93.3%
     - 90%
     - 90%
   * - cells after synthesis
     - 6,448
     - 31,557
     - 3,808
   * - M4.W.3 markers (tool row)
     - 0
     - 0
     - 1,948
   * - power (mW)
     - 48.2
     - 36.7
     - 231.1

.. list-table:: Own checks of the grade in release-6
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan (``check-floorplan-LEVEL_1ghz``)
     - pass; the partitions keep the frozen cores, the top the base's die
   * - scan shift, four-state reset, SLVT (``checks-1ghz``)
     - pass; SLVT 2.4%, 4.9%, 5.6%
   * - insertion and skew (``check-clock-1ghz``)
     - pass; ``clk`` 328 ps at SS, skew 58 ps
   * - flat timing (``flat-timing-1ghz``)
     - pass; setup +49.1 ps (func, SS), hold +11.0 ps (FF)
   * - M4.W.3 markers off the memories' pins (``check-blackbox-markers-1ghz``)
     - pass; 0 of 1,948
   * - hand-off views, pins against the base (``handoff-1ghz``)
     - pass; 257 pins equal in DEF and LEF
   * - hand-off SDC, model, model in context (``-1ghz``)
     - pass; least model hold of an AXI4-Lite input at FF +29.6 ps
   * - fault cases of the grade's hand-off checks and of the DEF record
     - pass

Not run here: a whole sign-off under another seed of the drc windows
(the deck ran on 111 of the top's 551 windows), and the grade's testbench
step of CI, which runs only with an RTL patch and printed that it was not
run.

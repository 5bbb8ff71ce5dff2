Release run release-7 (release 1.4)
===================================

``make signoff`` on a clean clone of commit 7b6ccaf with an empty build
folder, 7,538 s of steps (126 minutes), 60 of 63 steps
(``release-7-summary.txt``). The run now builds the release 1.2 tops only
as the start of ECO 1, runs the ECO on both revisions and signs off the
ECO 1 tops in their place, then runs the ECO's own checks, the hand-off of
the ECO 1 tops with the release 1.2 models beside it, and the grade's and
base's DEF records. CI (``.ci/run`` on another fresh clone of 7b6ccaf,
empty home folder) shared the machine for its first 18 minutes and passed,
12 of 12 steps in 1,069 s.

The steps that did not pass are the tops' sign-offs, each SIGNOFF OPEN on
its 'tool:' row alone::

    SIGNOFF PASS gsch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gsch_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN gsch_top-eco1 (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
    SIGNOFF OPEN gsch_top-rev2-eco1 (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS gsch_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gsch_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN gsch_top_1ghz (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

The excerpts are ``release-7-slice.txt``, ``release-7-engine.txt``,
``release-7-top-eco1.txt``, ``release-7-top-rev2-eco1.txt``,
``release-7-slice-1ghz.txt``, ``release-7-engine-1ghz.txt`` and
``release-7-top-1ghz.txt``.

The ECO 1 tops of the run equal those of eco1-1 byte for byte: their final
DEFs have the same SHA-256 as the ones that ``runs/eco1.rst`` describes,
so the ECO repeats exactly from an empty build. ``check-base-defs`` found
the release 1.2 tops' final DEFs equal to release 1.2's, and
``check-grade-defs`` the grade's equal to release 1.3's (release-6).

.. list-table:: Sign-off figures of the shipping 900 MHz levels in release-7
   :header-rows: 1

   * - Figure
     - ``gsch_slice``
     - ``gsch_engine``
     - ``gsch_top-eco1``
     - ``gsch_top-rev2-eco1``
   * - setup, hold (ps)
     - +64.3, +10.1
     - +26.7, +7.2
     - +20.4, +11.3
     - +34.4, +10.3
   * - static drop, worst rail
     - 0.75%
     - 0.29%
     - 1.45%
     - 1.45%
   * - mutants caught
     - 93.3%
     - 90%
     - 90%
     - 90%
   * - frozen: cells added, moved, removed; nets rerouted
     -
     -
     - 39, 0, 0; 78
     - 39, 0, 0; 78
   * - M4.W.3 markers (tool row)
     - 0
     - 0
     - 1,960
     - 1,507

Every figure equals the release 1.2 levels' in release-6, but the ECO's
own. The grade's figures equal release-6's too: setup and hold +124.1 and
+10.6 ps in the slice, +64.1 and +13.2 ps in the engine, +10.4 and
+11.1 ps at the top, drop 0.83%, 0.37% and 1.61%, and 1,948 M4.W.3 markers
at the top.

.. list-table:: Own checks in release-7
   :header-rows: 1

   * - Check
     - Result
   * - final DEFs against the records (``check-base-defs``,
       ``check-grade-defs``)
     - pass; the release 1.2 tops' equal release 1.2's, the grade's equal
       release 1.3's
   * - ECO 1 DEFs against the released ones (``check-eco1-defs``)
     - pass; 39 cells on 39 split nets, 0 other nets rewired, in both
       revisions
   * - scan shift, four-state reset, SLVT (``checks``, ``checks-eco1``)
     - pass; 27 chains at the top, 22,043 flops; SLVT 5.0% and 4.4% at the
       ECO 1 tops
   * - insertion and skew (``check-clock-gsch_top-eco1``, ``-rev2-eco1``)
     - pass; ``clk`` 324.3 and 335.3 ps at SS, skew 59.5 and 69.0 ps,
       ``clk_axi`` 506.0 and 525.4 ps
   * - flat timing (``flat-timing-gsch_top-eco1``, ``-rev2-eco1``)
     - pass; setup +47.4 ps (func, SS), hold +10.3 and +7.7 ps (FF)
   * - M4.W.3 markers off the memories' pins
       (``check-blackbox-markers-eco1``, ``-rev2-eco1``, ``-1ghz``)
     - pass; 0 of 1,960, 1,507 and 1,948
   * - hand-off views, pins (``handoff``, ``handoff-released``)
     - pass; 257 pins of the base's ECO 1 top equal the release 1.2
       top's, and the second revision's equal the base's, in DEF and LEF
   * - hand-off SDC, model, model in context
     - pass; least model hold of an AXI4-Lite input at SS, TT, FF
       +99.3, +54.7, +28.7 ps (base) and +94.1, +55.6, +31.6 ps (second
       revision), every floor met
   * - ECO 1 models against the released ones (``check-eco1-model``)
     - pass; every arc within its bound at every corner in both revisions
   * - the grade's own checks and hand-off (``-1ghz``)
     - pass, as in release-6
   * - fault cases (15)
     - pass, among them the new ones: the grade's DEF record, the moved
       ``input81``, ``arr_valid``'s setup 5 ps up in a model, and the
       floors on the release 1.2 base model (39 inputs and corners)

Not run here: a whole sign-off under another seed of the drc windows, and
the grade's testbench step of CI, which runs only with an RTL patch and
printed that it was not run. The release 1.2 tops were not signed off
again, since they no longer ship. Their own checks that the release runs
before used (``check-clock``, ``flat-timing``, ``checks-rev2`` and the
marker checks) were left out with them, and run on the ECO 1 tops instead.

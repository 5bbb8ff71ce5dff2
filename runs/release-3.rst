Release run release-3 (release 1.1)
===================================

The third release run is ``make signoff`` on a clean clone of commit
0cf8cc1 with an empty build folder, as described in ``release-2.rst``. It
took 4,953 s (83 minutes) and passed 26 of 28 steps. The two that did not
pass are the tops' sign-offs, each SIGNOFF OPEN on its 'tool:' row alone::

    SIGNOFF PASS gsch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gsch_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN gsch_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN gsch_top-rev2 (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults

Compared with release-2, the run has four new steps: ``check-handoff-sdc``
and ``check-handoff-model`` with their fault cases. The memory entries of
every sign-off configuration now give the kit's LEF and Liberty (top-fix3).
The M4.W.3 markers are 2,064 and 1,507 as before. The step list is in
``release-3-summary.txt`` and the excerpts of the four sign-offs in
``release-3-slice.txt``, ``release-3-engine.txt``, ``release-3-top.txt`` and
``release-3-top-rev2.txt``.

Every final DEF of release-3 equals the one of release-2 by hash without
its header lines, at all four levels, so every layout figure of release-2
stands. The sign-off figures equal release-2's: setup +64.3, +26.7, +22.0
and +46.6 ps and hold +10.1, +7.2, +11.2 and +10.3 ps (slice, engine, top,
second revision), static drop 1.39% / 1.45% at the base top and 1.43% /
1.45% at the second revision, and power 43.3, 32.9 and 207.4 mW.

.. list-table:: Own checks in release-3
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan, insertion and skew, flat timing, scan shift,
       four-state reset, SLVT share, markers off the memories' pins
     - pass in both revisions, with release-2's figures (clk 325.4 ps and
       59.5 ps skew at SS in the base)
   * - hand-off views and pin comparison
     - pass, 257 pins equal in DEF and LEF
   * - hand-off SDCs against the project's constraints, one corner a file
     - pass, 13,520 port figures within 1 ps
   * - top's timing models against the routed top
     - pass in both revisions, 152 of 462 figures above 5 ps, each within
       its listed bound and cause
   * - fault cases (pins, frame, markers, hand-off SDC, timing model)
     - each check under test failed as it should

CI (``.ci/run``) on a fresh clone of 0cf8cc1 with an empty home folder and
only ``PATH`` in its environment passed 8 of 8 steps in 811 s while the
release run shared the machine. An earlier CI attempt in the same session
was stopped by hand and its checkout removed under it; its failures are not
a result.

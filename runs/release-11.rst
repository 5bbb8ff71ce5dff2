Release run release-11 (release 1.7)
====================================

``make signoff`` on a clean clone of commit 761363d with an empty build
folder: 75 of 75 steps passed, in 4,151 s of steps
(``release-11-summary.txt``) and 1 h 9 min of wall clock, with 7.6 GB in
its largest process, as ``/usr/bin/time -v`` measured the make command.
It is release 1.7's run, and the first release run whose whole sign-offs
applied sign-off's release bars (``--release``): nothing may be open, and
an extra bench does not count towards mutants and coverage. CI (``.ci/run``
on another fresh clone of 761363d, empty home folder) shared the machine
for its whole run and passed, 12 of 12 steps in 569 s.

Against release-10's commit, 761363d changes the register file's reset and
everything that follows from it (axi-reset-1): the tops' new layouts, the
DEF records of release 1.7, three lists of allowed differences of the
hand-off checks, the grade's crossing entry, and the rows of
``runs/signoff.csv``.

.. list-table:: Whole sign-off of each shipping level in release-11, with ``--release``
   :header-rows: 1

   * - Level
     - Setup, hold (ps)
     - Drop (worst rail)
     - Power (mW)
     - Mutants, all and control
     - Verdict
   * - ``gsch_slice-eco2``
     - +64.3, +10.1
     - 0.75%
     - 43.34
     - 90.0%, 95.0%
     - SIGNOFF PASS
   * - ``gsch_engine-eco2``
     - +26.7, +7.2
     - 0.29%
     - 32.86
     - 90.0%, 75.0%
     - SIGNOFF PASS
   * - ``gsch_top-eco2``
     - +38.0, +9.6
     - 1.45%
     - 207.48
     - 90.0%, 75.0%
     - SIGNOFF PASS
   * - ``gsch_top-rev2-eco2``
     - +32.0, +10.2
     - 1.45%
     - 207.43
     - 90.0%, 75.0%
     - SIGNOFF PASS
   * - ``gsch_slice_1ghz-eco2``
     - +124.1, +10.6
     - 0.83%
     - 48.24
     - 90.0%, 95.0%
     - SIGNOFF PASS
   * - ``gsch_engine_1ghz-eco2``
     - +64.1, +13.2
     - 0.37%
     - 36.70
     - 90.0%, 75.0%
     - SIGNOFF PASS
   * - ``gsch_top_1ghz-eco2``
     - +16.0, +10.4
     - 1.61%
     - 231.02
     - 90.0%, 75.0%
     - SIGNOFF PASS

Every figure in each level's ``report.json`` equals that of the whole
runs of axi-reset-1 on the same sources, but the testbench's run time
(``rtl_simulation_s``) and the bench figures that the release bars move:
without the slices' own testbench the slices catch 90.0% of the mutants
(93.3%), 95.0% of the control mutants (100%) and cover 98.0% of the
branches (100%), and the tops catch 90.0% (93.3%). Every level's record
item compared its figures with ``runs/signoff.csv`` and passed. drc passed
at the three tops on the windows that sign-off drew (111 of 551 at the
base and the grade, 99 of 493 at the second revision). The excerpts are
``release-11-*.txt``.

Own checks and hand-off
-----------------------

Every own check and all 19 fault cases passed, as the summary lists.
``check-base-defs``, ``check-grade-defs``, ``check-shipping-defs`` and
``check-eco2-top-defs`` found every final DEF equal to release 1.7's
records, so the release run built the layouts of axi-reset-1, and the
partitions' DEFs are those of release 1.6. Every hand-off view of both
revisions and the grade equals axi-reset-1's byte for byte (``cmp`` of
every view file of the two build folders). The check reports and logs
were not compared.

Not run
-------

A whole sign-off under another seed of the drc windows.

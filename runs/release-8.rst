Release run release-8 (release 1.5)
===================================

``make signoff`` on a clean clone of commit 846780e with an empty build
folder, 7,503 s of steps (125 minutes, 2 h 05 min of wall clock), 64 of 67
steps (``release-8-summary.txt``). Beside release-7's steps the run renames
the grade's hand-off views and then checks the base's and the grade's views
together (``check-handoff-names`` and its fault case), and it holds the
final DEFs of every shipping level to release 1.4's record
(``check-shipping-defs`` and its fault case). CI (``.ci/run`` on another
fresh clone of 846780e, empty home folder) shared the machine for its
first 18 minutes and passed, 12 of 12 steps in 1,058 s.

The steps that did not pass are the tops' sign-offs, each SIGNOFF OPEN on
its 'tool:' row alone, with the same marker counts as in release-7 (1,960,
1,507 and 1,948)::

    SIGNOFF PASS gsch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gsch_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN gsch_top-eco1 (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
    SIGNOFF OPEN gsch_top-rev2-eco1 (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS gsch_slice_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gsch_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN gsch_top_1ghz (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

The excerpts are ``release-8-slice.txt``, ``release-8-engine.txt``,
``release-8-top-eco1.txt``, ``release-8-top-rev2-eco1.txt``,
``release-8-slice-1ghz.txt``, ``release-8-engine-1ghz.txt`` and
``release-8-top-1ghz.txt``. The figures line of every level equals
release-7's.

No layout changed
-----------------

``check-shipping-defs`` found the final DEFs of all seven shipping levels
equal to release 1.4's (release-7), ``check-base-defs`` the release 1.2
tops' equal to release 1.2's, and ``check-grade-defs`` the grade's equal to
release 1.3's. Outside the make targets, every hand-off view of both
revisions, and every view of the grade as the layout wrote it before
renaming (46 files in ``build/1ghz/handoff/built/base``), was compared
with release-7's hand-off with ``cmp``. All are equal byte for byte. Only
the model and context reports differ, since they are rewritten by each
check. The grade's shipping views therefore differ from release 1.4's only
in the names that the renaming step substitutes.

The grade's names
-----------------

Every existing hand-off check passed on the renamed views of the grade
(``check-handoff-sdc-1ghz``, ``-model-1ghz``, ``-model-context-1ghz`` and
the pins), as did their four fault cases. The new check::

    PASS session SS: 18 hand-off files read, 645 lef_macro names (6 from the hand-off), 615 liberty_cell names (6 from the hand-off), 6 verilog_module names (6 from the hand-off)
    PASS gds: 253 structures in both, 253 equal, 16 in the base alone, 49 in 1ghz alone
    PASS names 1ghz: 253 names shared and equal, none differs or clashes

Its fault case, on the grade's views with the base's names, failed on 27
names (the three levels' LEF files, Liberty cells at SS, TT and FF,
modules and GDS structures, and nine library names), exactly the expected
set, and with one pin shape widened in each LEF on the three macros as
well (30 names). Run handoff-names-1 describes both.

Not run
-------

A whole sign-off under another seed of the drc windows (the deck ran on
111 of the 551 windows of the base's and the grade's tops and 99 of the
second revision's 493). The grade's CI
testbench step prints that it was not run, since the grade's RTL is the
base's.

Hand-off SDCs resolved on the routed levels (handoff-sdc-1)
===========================================================

Until this run the hand-off folder held copies of ``constraints/``. Each
copy sources the sign-off command's SDC helpers and computes its port
budgets with them while it is read, so the chip's integrator, who has
neither, could not read it. ``make handoff`` now writes one SDC for every
level, mode and corner (``LEVEL.MODE.CORNER.sdc``) from a router session on
the routed database with that corner alone loaded
(``flow/handoff_constraints.tcl``). ``make check-handoff-sdc`` compares each
file, port by port, with the project's constraints read at the same corner
(``tests/handoff/``). The integration notes describe both.

.. list-table::
   :header-rows: 1

   * - Hand-off SDC
     - Before (release-2)
     - After (handoff-sdc-1)
   * - files of a level
     - one a mode
     - one a mode and corner
   * - sources the helpers
     - every file
     - none
   * - port budgets
     - measured by whoever reads the file
     - input and output delays with a reference pin, resolved at the file's
       corner alone
   * - reasons of the exceptions
     - in the file
     - copied above each written line
   * - lines in the base top's ``func`` file
     - 93
     - 819 at each corner

What was run
------------

The run used the routed layouts in the working build folder, which the
first line of every written file names with its SHA-256, and the sources of
79b54e4 with this change. The hand-off went into an empty scratch folder
with ``make handoff-as-built``, which takes every layout file as it stands,
and the two checks followed on that folder. All router sessions ran one at
a time at four threads.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Time
   * - ``handoff-as-built`` (both revisions, every view)
     - pass, 24 SDC sessions and 12 copies of the base's partition SDCs
     - 119 s
   * - ``check-handoff-sdc``
     - PASS, 13,520 pairs of 12 cases within 1 ps
     - 190 s, 72 sessions
   * - ``check-handoff-sdc-fault``
     - PASS, the comparison failed on ``arr_valid`` alone
     - 16 s, 6 sessions

A session that writes an SDC took 1.9 to 2.6 s and 0.35 GB at the slice
and the top, 3.9 to 4.7 s and 0.51 GB at the engine. A check session took
1.1 to 4.8 s and at most 0.54 GB.

Every level has one reference pin a corner, the same in both modes, and
the corners' pins differ at every level. At the second revision's top the
pin at SS is ``u_arrival_fifo.out_data_q[0]``, and at the base top
``u_arrival_fifo.g_entry[8].entry_data_q[13]``. The integration notes list
them all.

The comparison's summary for the functional mode (``sdc.rpt`` in the
check folder, slack in ps). The ``shift`` rows and the second revision's
partitions, which are the base's files on the same databases, also passed
with a largest difference of 0.0000 ps::

    case                   corner check ports timed   worst_sdc  worst_proj max_diff at     result
    base/gsch_slice.func   ss     setup    71    69     58.1096     58.1096   0.0000 -      PASS
    base/gsch_slice.func   tt     setup    71    69    118.1316    118.1316   0.0000 -      PASS
    base/gsch_slice.func   tt     hold     71    69     33.0128     33.0128   0.0000 -      PASS
    base/gsch_slice.func   ff     hold     71    69     16.2360     16.2360   0.0000 -      PASS
    base/gsch_engine.func  ss     setup   514   509     25.5161     25.5161   0.0000 -      PASS
    base/gsch_engine.func  tt     setup   514   509    104.5132    104.5132   0.0000 -      PASS
    base/gsch_engine.func  tt     hold    514   509     18.0488     18.0488   0.0000 -      PASS
    base/gsch_engine.func  ff     hold    514   509      7.3399      7.3399   0.0000 -      PASS
    base/gsch_top.func     ss     setup   257   229     18.9929     18.9929   0.0000 -      PASS
    base/gsch_top.func     tt     setup   257   229    160.7258    160.7258   0.0000 -      PASS
    base/gsch_top.func     tt     hold    257   229     25.8671     25.8671   0.0000 -      PASS
    base/gsch_top.func     ff     hold    257   229     12.7664     12.7664   0.0000 -      PASS
    rev2/gsch_top.func     ss     setup   257   229     39.8152     39.8152   0.0000 -      PASS
    rev2/gsch_top.func     tt     setup   257   229    173.4069    173.4069   0.0000 -      PASS
    rev2/gsch_top.func     tt     hold    257   229     32.8077     32.8077   0.0000 -      PASS
    rev2/gsch_top.func     ff     hold    257   229     16.9540     16.9540   0.0000 -      PASS
    PASS check-handoff-sdc: 13520 figure pairs of 12 cases within 1.0 ps

Of the 13,520 pairs, 560 have no timed path on either side. These are
``clk``, ``scan_en`` (held by case analysis), the inputs that nothing reads
and the tied outputs, the same in every session. The other 12,960 agreed to
the fourth decimal place. ``s_axil_aclk`` is timed as an output endpoint at
the top (+218.2 ps setup at SS, +331.5 ps hold at FF in the base).

The fault case::

    base/gsch_top.func     ss     setup   257   229     18.9929     18.9929  20.0000 arr_valid    FAIL
    FAIL base/gsch_top.func ss setup arr_valid: hand-off 157.1171 ps, project 177.1171 ps, difference -20.0000 ps
    FAIL check-handoff-sdc: 1 failures in 1 cases
    PASS check-handoff-sdc-fault: the comparison failed on arr_valid's setup at SS alone

One corner or three
-------------------

The first version of this change wrote one file a mode from a session with
SS, TT and FF loaded together, so every budget counted from the register
nearest the mean arrival at all three corners at once. Its check compared
against the project's constraints read the same way and passed, but read
at one corner, as sign-off reads them, the project's constraints gave up to
25.1 ps more setup slack at SS on ``arr_ready`` at the second revision's
top. The router's report of that path showed why. The one-corner pin
(``u_arrival_fifo.out_data_q[0]``) shares the clock tree down to
``clkbuf_3_1__f_clk`` with the launching register, the three-corner pin
(``u_arrival_fifo.g_entry[5].entry_data_q[43]``) only down to
``clkbuf_2_0_0_clk``, so 20.5 ps of the difference was the credit for the
shared clock path and 4.5 ps the latency of the two registers. That is why
the files are now written one corner a session and judged against the
one-corner reading. ``arr_ready`` now reads +327.81 ps at SS under both.

Probes of the checks
--------------------

Each of these was run once on a scratch copy and failed as it should:

* a figure file in which the session at FF names the SS file: ``FAIL ...
  the session at FF read .../gsch_top.func.ss.sdc, not a file of that
  corner`` (this run);
* a figure file with the slack ``17x.5``: ``FAIL ... unparsed line``;
* a hand-off SDC with ``source /opt/signoff/sdc.tcl`` and a call of
  ``at_mean_arrival``: one ``FAIL`` for each line;
* a project SDC in which ``unset_path_exceptions`` takes back a multicycle
  path: the writer stopped, since that exception was missing from the
  written constraints;
* a hand-off SDC with a load on a port that does not exist: the session
  stopped on the warning, and left no figures;
* a hand-off SDC without ``set_propagated_clock``: the session stopped on
  the ideal clock.

All but the first were run on the first version's three-corner files and
scripts and were not repeated on the files of one corner.

What failed on the way
----------------------

The first version failed in four places before it passed, all mended:
the writer named the first corner's library in ``set_driving_cell``; the
first name of the writer contained ``sdc.tcl`` and its own helper test
stopped it; the make rule passed each output path with a leading space, so
every check session stopped before it started and the comparison failed on
60 missing figure files; and an exception could take the reason of the one
above it. In this run the first hand-off build was stopped by hand to
change the header's SPEF path, and the folder was emptied before the
build that this record reports.

What was not checked
--------------------

* Hold at SS and setup at FF were not compared.
* The comparison times both SDCs in the router on the hand-off SPEF.
  Sign-off's own extraction and timer were not used, and the sign-off
  command was not run on the written files.
* The files of one corner were not read in OpenSTA. The first version's
  base top file was read there by hand at SS, and the differences of that
  timer are in the integration notes.
* Recovery, removal and clock gating checks, which sign-off turns on in
  its session, were not compared.
* ``make handoff`` ran on the layouts as they stand. It was not run from
  an empty build folder, and neither was ``make signoff``.
* The top's timing models are still written from ``constraints/`` with the
  helpers in their own sessions, unchanged.

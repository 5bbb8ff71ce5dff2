Top static drop: 0.32% in top-fix1 against 1.39% / 1.45% since
==============================================================

The top's static drop read 0.32% VDD and 0.30% VSS in top-fix1 (commit
e2c8857, ``signoff run --only ir,electrical,drc``), and 1.39% VDD and 1.45%
VSS in every whole sign-off since (signoff-top-2 to signoff-top-7) on the
same grid. The grid, the feed points and the top's own power are not the
cause. The difference is the power of the partitions, which sign-off adds to
each partition instance only from a run of that partition on the very GDS
that the top reads.

Sign-off looks for an earlier report of each hardened block whose inputs
hold the sha256 of the block's GDS, and counts every copy of the block with
that run's power. With no such run the block counts as 0 W. The power check
notes this in its own output ("only what Liberty and power.macro_mw state"),
but a run with ``--only ir`` prints nothing of it. In the e2c8857 flow the
slices' scan chains had just been restitched, so no run of the slice existed
on their new GDS, and the drop was that of the top's own cells plus whatever
partition still matched a report.

Reproduction
------------

Commit e2c8857 was checked out in a separate worktree with an empty build
folder, rebuilt with ``make gds-gsch_top`` (all three levels), and judged with
``signoff run signoff/gsch_top.toml --only ir`` (sign-off 1.6d). With no
partition run in that build folder, both partitions counted 0 W. Copies of
the present partitions' reports were then put in its build/signoff; their
GDS digests do not match e2c8857's partitions, so they were not used either,
and the figure stayed the same. For comparison the same ``--only ir`` on the
present layout (a8310e5's top, partitions with their whole runs
signoff-slice-9 and signoff-engine-7 in the folder) gave the figures of
signoff-top-7 exactly.

.. list-table::
   :header-rows: 1

   * - Figure (ir/VDD.log, ir/VSS.log, ir/VDD.tcl)
     - e2c8857 rebuilt, no matching partition run
     - a8310e5 (signoff-top-7, and the ``--only ir`` repeat)
   * - total power seen by the solver
     - 1.29 mW
     - 207 mW
   * - each slice / the engine
     - 0 / 0 mW
     - 43.3 / 32.9 mW
   * - worst VDD drop
     - 1.56 mV, 0.223%, at clkbuf_7_0_0_clk (79.2, 141.2) um
     - 9.73 mV, 1.39%, at u_slice0 (37.3, 145.5) um
   * - worst VSS drop
     - 1.53 mV, 0.219%, at hold6114 (78.8, 119.9) um
     - 10.14 mV, 1.45%, at u_slice0 (37.3, 144.8) um
   * - feed points
     - 13 VDD and 14 VSS M9 pin shapes
     - the same
   * - M7 / M8 strap pitch
     - 5.4 / 10.8 um
     - the same

top-fix1 itself is not reproduced exactly (0.32% there, 0.22% here). That
run's folder held a run of the engine, whose chains were not restitched in
e2c8857, so the engine's 33 mW was probably counted there and the slices'
173 mW was not. This is inferred from the flow's history, since that run's
reports no longer exist.

Result
------

The figure to use is 1.39% VDD and 1.45% VSS of 0.7 V (limit 2%), with the
slices' supply pins as the worst nodes. Nothing in the design changes. An IR
figure is only taken from a run in which both partitions' whole sign-offs on
the same GDS sit in build/signoff, which ``make signoff`` ensures by running
the partitions first. The top-fix1 row in runs.rst now carries this caveat.

Not checked: the M4.W.3 question and current density (sign-off does not
judge it, and ASAP7's LEF gives no limit).

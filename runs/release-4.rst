Release runs release-4 and release-5 (release 1.2)
==================================================

Both runs are ``make signoff`` on a clean clone with an empty build folder,
as described in ``release-2.rst``, on the layouts with the ``s_axil_aclk``
port buffer (``aclk-port-1.rst``). Compared with release-3 the run has two
more steps, ``check-handoff-model-context`` and its fault case, and the
model check runs at SS, TT and FF.

release-4
---------

On commit dbbff3e, 4,080 s, 27 of 30 steps (``release-4-summary.txt``).
Besides the two tops' sign-offs, which were OPEN on the M4.W.3 tool row
alone, ``check-handoff-model-context-fault`` failed. Its harness counted
six lines that name no port::

    FAIL listed difference s_axil_* setup SS -42 ps is seen at no port
    FAIL listed difference s_axil_aresetn setup SS -105 ps is seen at no port

With the multicycle paths gone every setup slack moves by a ``clk``
period, so the listed setup differences match no port and fail on their
own. The list had been filled after the fault case last ran, and this step
was not run again before the release run. The harness now counts those
lines with the ports' failures (commit f9bc806); on release-4's build it
then passed, 219 of 219 setup relations failing and no other line. No
check of the design failed.

release-5
---------

On commit f9bc806, 4,330 s (72 minutes), 28 of 30 steps
(``release-5-summary.txt``). The two that did not pass are the tops'
sign-offs, each SIGNOFF OPEN on its 'tool:' row alone::

    SIGNOFF PASS gsch_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gsch_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN gsch_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN gsch_top-rev2 (not signed off): 30 passed; open: drc; not applicable: antenna, rebuilt, faults

The excerpts are ``release-5-slice.txt``, ``release-5-engine.txt``,
``release-5-top.txt`` and ``release-5-top-rev2.txt``. The final DEFs of
release-4 and release-5 are equal byte for byte at all four levels, and
equal to those of aclk-port-1. The partitions' DEFs equal release-3's.

.. list-table:: Sign-off figures in release-5
   :header-rows: 1

   * - Figure
     - ``gsch_slice``
     - ``gsch_engine``
     - ``gsch_top``
     - ``gsch_top-rev2``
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
   * - M4.W.3 markers (tool row)
     - 0
     - 0
     - 1,960
     - 1,507
   * - power (mW)
     - 43.3
     - 32.9
     - 207.4
     - 207.4

.. list-table:: Own checks in release-5
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan, scan shift, four-state reset, SLVT share
     - pass at every level and in both revisions
   * - insertion and skew through the partitions
     - pass: clk 324.3 ps and clk_axi 505.9 ps at SS in the base,
       ``s_axil_aclk`` at its pin 422.0 to 482.6 ps
   * - flat timing, both modes, SS and FF
     - pass: setup +47.4 ps, hold +10.3 ps (base) and +7.7 ps (second
       revision)
   * - markers off the memories' supply pins
     - pass, 0 of 1,960 and 0 of 1,507
   * - hand-off views, pin comparison, hand-off SDCs
     - pass, 257 pins equal, 13,520 port figures within 1 ps
   * - timing models against the routed top, SS, TT and FF
     - pass in both revisions, 6 of 1,386 figures above 5 ps, each within
       its listed bound
   * - AXI4-Lite link of the model in its chip context
     - pass in both revisions, 438 slacks, every relation equal, each
       difference within its listed bound
   * - fault cases (pins, frame, markers, hand-off SDC, timing model,
       context)
     - each check under test failed as it should

CI (``.ci/run``) passed 8 of 8 steps on a fresh clone of dbbff3e in
1,075 s and on a fresh clone of f9bc806 in 1,052 s, each with an empty home
folder and only ``PATH`` in its environment, while a release run shared the
machine.

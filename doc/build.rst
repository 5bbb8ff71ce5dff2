Building and checking
=====================

Everything is built into ``build/`` from the committed files. Synthesis and
every layout stage keep a stamp with the hashes of what they read, with
paths counted from the checkout, so a stage is redone when the content of
an input changes, not its date, and a build folder restored under another
checkout keeps its stages. The GDS merge, the pictures and the partitions'
timing views follow dates and are made again there, in a few minutes.

``make ci`` is what CI runs on every landing, and ``make signoff`` is the
release run. The release run takes about two and a half hours (150
minutes in release-10), so it runs outside CI. Each of them runs every step even after
a failure and counts the steps at the end.

Single targets
--------------

A ``LEVEL`` is ``gsch_slice``, ``gsch_engine`` or ``gsch_top``. The 1.0 GHz
grade's targets are the same with ``_1ghz`` after a level (``make
gds-gsch_top_1ghz``, ``make signoff-gsch_engine_1ghz``) or ``-1ghz`` after a
check (``make checks-1ghz``, ``make flat-timing-1ghz``, ``make
handoff-1ghz``). They run the base's target with ``GRADE=1ghz`` into
``build/1ghz``.

.. list-table:: Layout
   :header-rows: 1

   * - Target
     - What it does
   * - ``make gds-LEVEL``, ``make gds-gsch_top-rev2``
     - builds a level to GDS, through synthesis, floorplan, placement,
       clock tree, routing and the final stage
   * - ``make eco1``
     - runs ECO 1 on the released tops of both revisions (``make
       gds-gsch_top-eco1``, ``make gds-gsch_top-rev2-eco1``)
   * - ``make eco2``, ``make GRADE=1ghz eco2``
     - runs ECO 2 on the released partitions of a grade (``make
       gds-gsch_slice-eco2``, ``make gds-gsch_engine-eco2``) and streams
       that grade's ECO 2 tops (``make gds-gsch_top-eco2``, ``make
       gds-gsch_top-rev2-eco2``, ``make gds-gsch_top_1ghz-eco2``)
   * - ``make pictures``, ``make pictures-eco1``, ``make pictures-1ghz``
     - the small pictures in ``runs/``

.. list-table:: Sign-off and the project's own checks
   :header-rows: 1

   * - Target
     - What it does
   * - ``make bench``
     - the testbench, its mutants and coverage under the sign-off command
   * - ``make early-LEVEL``
     - the early sign-off of a level, on its placed DEF where one is
       built and otherwise on its synthesized netlist
   * - ``make signoff-LEVEL``, ``make signoff-gsch_top-eco1``, ``make
       signoff-gsch_top-rev2-eco1``, ``make signoff-LEVEL-eco2``, ``make
       signoff-gsch_top-rev2-eco2``, ``make signoff-gsch_slice_1ghz-eco2``
     - one whole sign-off (the release run signs off the seven ECO 2
       levels). ``SIGNOFF_FLAGS=--release`` applies sign-off's release
       bars, as the release run does: nothing may be open, and the slices'
       own testbench no longer counts towards their mutants and coverage
   * - ``make check-floorplan-LEVEL``, ``make check-floorplan-gsch_top-rev2``
     - the floorplan and scan targets of a placed level
   * - ``make checks``, ``make checks-eco1``
     - scan shift, four-state reset and SLVT share
   * - ``make check-clock-gsch_top-eco1``, ``make
       check-clock-gsch_top-rev2-eco1``
     - insertion delay and skew through the partitions
   * - ``make flat-timing-gsch_top-eco1``, ``make
       flat-timing-gsch_top-rev2-eco1``
     - flat timing of the whole block in both modes at SS and FF
   * - ``make check-blackbox-markers-eco1``, ``-rev2-eco1``, ``-1ghz``
     - the ECO 1 tops' M4.W.3 markers, none of which may lie off a
       memory's supply pin (no longer in the release run, since those tops
       no longer ship)
   * - ``make check-eco2-target``, ``make check-eco2-top-defs``
     - each ECO 2 partition's DEF against its released one, and the ECO 2
       tops' DEFs against release 1.7's record
   * - ``make check-eco1-defs``, ``make check-eco1-model``
     - the ECO's final DEFs and timing models against the released ones
       (the models after ``make handoff-released``)
   * - ``make check-base-defs``, ``make check-grade-defs``, ``make
       check-shipping-defs``
     - the final DEFs against release 1.7's records: the base and the
       second revision before ECO 1, the grade, and every level that ships

The 900 MHz tops before ECO 1 keep their own targets (``make check-clock``, ``make
flat-timing-rev2`` and so on), which the release run no longer calls.

.. list-table:: Hand-off
   :header-rows: 1

   * - Target
     - What it does
   * - ``make handoff``
     - the views of both revisions from the ECO 2 levels, with the pin
       comparison and an SDC of every level, mode and corner
   * - ``make handoff-released``
     - the models and LEF of the 900 MHz tops before ECO 1, for the ECO's
       comparisons
   * - ``make check-handoff-sdc``
     - the hand-off SDCs against the project's constraints, read at the
       same corner
   * - ``make check-handoff-model``
     - the top's timing models against its routed database at SS, TT and FF
   * - ``make check-handoff-model-context``
     - the AXI4-Lite link of a model in its chip context against the routed
       top, with the floors of ``tests/handoff/context_floors.txt``
   * - ``make check-handoff-names``
     - the base's and the grade's views loaded together, at each corner and
       in one layout (new after release 1.4)

The checks of the SDCs and models read what ``make handoff`` built. The
hand-off checks, the pin comparison, the DEF comparisons and the marker
check each have a fault case, named after the check with ``-fault`` (and
``check-pins-frame-fault`` and ``check-handoff-model-context-floor-fault``
besides). A fault case passes only when its check fails on the bad input
that it gives it.

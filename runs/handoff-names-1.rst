The grade's views under names of their own (handoff-names-1)
=============================================================

Until release 1.4 the 1.0 GHz grade handed over views whose module, macro,
cell, library and structure names were the base's (``gsch_top``,
``gsch_slice``, ``gsch_engine``, libraries ``gsch_top_ss`` and so on) with
other content. A chip library that kept both grades would link one grade's
timing or layout under the other's name. This run renames the grade's
views in the hand-off and checks both grades together. It ran on the
working build of the grade and of the base (the layouts of release 1.4,
whose final DEFs equal release 1.4's record), with commits 47d9b9a
(renaming) and 5325da8 (the check).

Renaming
--------

The grade's hand-off is now written with the base's names into
``build/1ghz/handoff/built/base``, and each of its 46 views is copied into
``build/1ghz/handoff/base`` with every level renamed: ``gsch_top_1ghz``,
``gsch_slice_1ghz`` and ``gsch_engine_1ghz`` in the netlists' modules and
instances, the LEF macros, the Liberty cells and libraries
(``gsch_top_1ghz_ss`` and so on), the DEF and SPEF design names and
components, ``current_design`` in the SDCs, and the merged GDS's
structures. Each level's database is read back from its renamed DEF and
LEF. The step counts every substitution and fails on a view where a count
differs or a base name is left. It was seen to fail on both::

    FAIL .../built/base/gsch_top.lef: MACRO gsch_slice: 0 found, 1 expected
    FAIL /tmp/left.v: gsch_engine is left in: // spare of gsch_engine

Every existing hand-off check passed on the renamed views, as did the
four fault cases of the grade:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the renamed grade views
   * - ``check-handoff-sdc-1ghz``
     - PASS, 6,760 figure pairs of 6 cases within 1.0 ps
   * - ``check-handoff-model-1ghz``
     - PASS, 257 ports, 1,386 figures at SS, TT and FF, 3 above 5 ps, each
       within its listed bound
   * - ``check-handoff-model-context-1ghz``
     - PASS, 99 AXI4-Lite ports, 438 slacks, every floor met
   * - pins (part of ``handoff-1ghz``)
     - PASS, 257 pins equal to the base's in DEF and LEF
   * - the grade's SDC, model, context and floor fault cases
     - PASS, each failing on its own port alone as before

The base's hand-off and its checks were run again on the changed scripts
and passed as in release-7.

Both grades in one library
--------------------------

``make check-handoff-names`` reads the kit once, then both grades' LEF,
Liberty and netlists of every level into one router session at SS, TT and
FF, and both top GDS files with the KLayout module. On the renamed views::

    PASS session SS: 18 hand-off files read, 645 lef_macro names (6 from the hand-off), 615 liberty_cell names (6 from the hand-off), 6 verilog_module names (6 from the hand-off)
    PASS gds: 253 structures in both, 253 equal, 16 in the base alone, 49 in 1ghz alone
    PASS names 1ghz: 253 names shared and equal, none differs or clashes

The 253 shared structures are 213 kit cells, 37 via cells of the router
and the 3 memories. No structure other than the three levels differs
between the grades. The check took 12 s.

The fault case runs the check on the grade's views as the layout wrote
them, with the base's names. It failed on the three levels as Liberty
cells at every corner, Verilog modules and GDS structures, on their nine
library names, and on the three LEF files, 27 names as expected::

    FAIL gds_structure gsch_top: .../handoff/base/gsch_top.gds and .../built/base/gsch_top.gds differ (box_in_a_only 8741, box_in_b_only 9092, ...)
    fault: 27 failing names, 27 expected

The grade's LEFs are the same files as the base's, byte for byte, since
both have the same die, pins and blockages. Their macros are therefore
equal and are listed as shared, and the clash shows only because the
router names a LEF library after its file and refuses a second library of
that name with a warning alone. A second fault case widens one pin shape
of each LEF by 1 nm, and then the three macros fail as well (30 names).

What the sessions showed
------------------------

The router's handling of a duplicate is the hazard that the names remove.
It keeps two Liberty libraries of one name with only a warning, and for a
cell that both define takes the pins from the first and the delays from
the last. A Verilog module defined again replaces the first one, also
with a warning alone. Both would have given a chip that loaded the 1.4
views of both grades a mixed model without an error.

Not checked
-----------

The comparison is on text with whitespace collapsed, so an equivalent
definition written differently would count as different. The SPEF and DEF
design names are not part of the check; the renaming step's own count and
leftover test covers them. The check compares only the top GDS files,
which hold the partitions' structures. The case of a module redefined
without a warning has not occurred.

Second revision: first layout and sign-off (rev2-1, signoff-rev2-1)
===================================================================

The second revision cedes the south 18.72 um of the die to the packet
buffer. It is built by ``make gds-gsch_top-rev2`` from the base's placed top
(build/gsch_top/place), whose scan chains are already stitched, so the top
is neither synthesized nor stitched again. The floorplan step raises the
die's south edge to y = 18.72 um and keeps the origin and the other three
edges. The four rows below y = 19.98 um and their 35 tap cells go, so the
core keeps the base's 1.08 um to the new edge, and the grid is built again
with the base's script on that core. The top's cells are then placed anew,
and the tree, routing, the ECO round and the final stage run the base's
scripts. The partitions are the base's routed slice and engine, read
through the same LEF, Liberty and GDS files.

The first build (commit 380f6da) routed with no overflow and no router
violation. Flow figures at the final stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (top-hold-1)
     - Second revision (rev2-1)
   * - die
     - 285.66 x 187.20 um
     - 285.66 x 168.48 um (1.696:1)
   * - core from y
     - 18.90 um
     - 19.98 um
   * - setup slack at SS / FF
     - +18.1 / +234.0 ps
     - +36.5 / +237.9 ps
   * - hold slack at SS / FF
     - +29.5 / +11.7 ps
     - +39.1 / +10.7 ps
   * - clk insertion, skew at SS (top's registers)
     - 325.4 ps, 12.1 ps
     - 334.0 ps, 25.5 ps
   * - cells, cell area
     - 7,825, 1,298.7 um2
     - 8,188, 1,327.2 um2
   * - SLVT share
     - 4.9%
     - 4.6%

The top has 363 more cells because placement on the new core ran repair
again over the base's repair buffers, and the tree and hold repair were
built afresh.

Own checks on rev2-1 (all pass): ``make check-floorplan-gsch_top-rev2``
(outline 1.696:1, strip ceded at 10.0% of the base's height, pins, channels
and partitions on their tracks), ``make check-clock-rev2`` (clk 334.0 ps and
67.6 ps of skew at SS through the partitions, limits 595 and 100; clk_axi
531.5 ps and 2.5 ps, limit 714), ``make flat-timing-rev2`` (flat-rev2-1:
setup +47.4 ps at SS, hold +10.3 ps at FF, both modes), and ``make
checks-rev2`` (scan shift of all 27 chains, 22,043 flops; four-state reset
with no unknown control output; SLVT 4.6% of 8,188 cells).

Whole sign-off
--------------

``signoff run signoff/gsch_top_rev2.toml`` on 9d8ad8a (signoff-rev2-1)
passed 28 checks, frozen included: ports, logic, pins and pin order are
unchanged from the base's final DEF (3,393 cells added, 3,030 removed, 649
resized, all buffers and tree cells). The goals on the die (285.66 x
168.48 um, 1.6955:1) pass. Three items did not pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - mutants
     - 25 of 30 (bar 85%)
     - the same bench and survivors as the base's top
   * - drc
     - open, 1,507 M4.W.3 markers
     - the base's tool row: sign-off draws no memory pin inside a
       partition at the top
   * - record
     - error
     - no row yet for gsch_top-rev2 in runs/signoff.csv

Main figures against signoff-top-7:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-top-7
     - signoff-rev2-1
   * - setup / hold slack
     - +22.0 / +11.2 ps
     - +46.6 / +10.3 ps
   * - static drop VDD / VSS
     - 1.39% / 1.45%
     - 1.44% / 1.45%
   * - power
     - 207.4 mW
     - 207.4 mW
   * - wire length
     - 57.9 mm
     - 58.8 mm
   * - die / core area
     - 53,475.6 / 47,381.4 um2
     - 48,128.0 / 47,075.2 um2

The VDD drop rises by 0.05 points. The grid lost its four lowest rows of
rails and its straps are 1.08 um shorter, which is the likely cause, but it
was not traced further. The worst nodes are still the slices' supply pins. The deck ran on a sample of 99 of 493
windows, as for the base.

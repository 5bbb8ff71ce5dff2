1.0 GHz grade: synthesis, placement and the first layouts (grade-1 to grade-3)
==============================================================================

These are the first builds of the grade's three levels, ``make
GRADE=1ghz gds-gsch_slice gds-gsch_engine gds-gsch_top`` on commits d499339
(grade-1), then with the working-tree changes that became 2569740 (grade-2
and grade-3). The RTL is the frozen design; no run called for an RTL patch.
Figures are the flow's own (setup at SS, hold at FF, in ps) unless a
sign-off run is named.

Synthesis
---------

Synthesis ran at 1.0 ns with RVT, LVT and SLVT offered. The netlists are
about the base's size, and SLVT stays on the critical cones.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at 900 MHz
     - Cells at 1.0 GHz
     - SLVT cells
     - Ceiling
     - Estimate of slack
   * - ``gsch_slice``
     - 6,462
     - 6,454
     - 34
     - 13,000
     - +3 ps
   * - ``gsch_engine``
     - 31,623
     - 31,561
     - 1,833
     - 64,000
     - +1 ps
   * - ``gsch_top``
     - 3,845
     - 3,813
     - 13
     - 8,000
     - +9 ps

The counts are synthesis's own, macros included, from grade-3 (the engine
was synthesized again there for its new port budgets; at 750 ps it had
31,422 cells and 1,391 SLVT). The latest estimated paths are the slice's
level 9 to level 8 compare, the engine's list match into an entry's clock
gate enable, and the top's arrival FIFO count into ``in_ready_q``.

Placement (grade-1)
-------------------

At placement, with ideal clocks, scan flops, clock gates, 5% OCV and 35 ps
of uncertainty, every level was within 5% of the period::

    slack     depth launch  cells   wires   slowest_stage        startpoint                               endpoint
    20.3      16    101.5   795.3   5.6     AO222x2_ASAP7_75t_R:78  gen_level[9]...u_level.id[1]$_DFF_P_/QN  gen_level[8]...u_level.key[3]$_DFF_P_/D
    99.5      7     613.7   198.9   11.8    AND4x1_ASAP7_75t_R:53   gnt_ready                                u_grant_fifo.read_pointer_q[1]$_DFFE_PP_/D
    139.9     9     452.8   311.4   18.8    OR5x1_ASAP7_75t_L:57    arr_valid                                u_arrival_fifo.in_ready_q$_SDFF_PP0_/D

The first line is the slice's worst path, the other two are the top's port
paths. The engine's worst was +27.3 ps and the top's +63.9 ps (``scan_en``
to a slice). The east and west port paths kept 100 ps and 140 ps at
placement, so the top was routed without registers at its edges.

First layouts (grade-1) and the partitions' input ports
-------------------------------------------------------

After routing, the slice had +39.5 and +10.1, the engine +2.7 and +7.7 and
the top +13.1 and +11.6, with no router violation. A sign-off run of the
engine's slack, clocks and electrical checks (``--only``, its own folder)
then failed setup by 6.0 ps on 15 endpoints, all input ports into their
port registers::

    fail setup/func/SS: -0.005977 ns (at least 0), root3_tag[1] to root_tags[19]$_DFF_P_/D; 15 of 15388 endpoints miss

The path is the port, three hold buffers (``hold6784``, ``hold7644``,
``hold8807``, 112 ps at SS) and the flop. The input delay counts from the
registers' mean clock arrival (229 ps) and the port register is clocked
37 ps ahead of it, so hold repair pads these paths, and the 215 ps that a
750 ps budget leaves inside had no room for the padding. The engine's own
register paths kept +29 ps. The base's top showed the same mechanism on
``gnt_ready``, where 250 ps of hold buffers stood on the routed path.

grade-2: hold repair that keeps the setup margin
------------------------------------------------

Hold repair was given the level's setup margin (25 ps in the engine), so
that it stops short of the setup that sign-off's extraction takes. The
engine then missed hold instead (-19.6 ps at FF at global route) and one
gcell edge overflowed, so the route stopped before detailed routing. This
shows that the budget itself was too short, not the repair.

grade-3: the partitions' port budgets derived again
---------------------------------------------------

A timing session on grade-1's routed top read the slack of the channel
paths through the partitions' timing models: 484 ps into the slices'
operation ports, 540 ps into the engine's root ports and 569 ps into its
arrival ports, and 318 ps or more out of every engine output. The top's
channel had far more than the 435 ps that a quarter-period split gave it,
so the partitions now keep 35% of the period for their ports (650 ps
outside, 315 ps inside after uncertainty) and the top's channel 235 ps.
Hold repair keeps the setup margin as in grade-2.

.. list-table::
   :header-rows: 1

   * - Level
     - grade-1 (750 ps)
     - grade-3 (650 ps)
     - Cells, final
     - Cell area, final
     - SLVT, final
   * - ``gsch_slice``
     - +39.5, +10.1
     - +118.3, +10.9
     - 7,975
     - 1,695.1 um2
     - 2.4%
   * - ``gsch_engine``
     - +2.7, +7.7
     - +52.2, +14.0
     - 38,227
     - 6,006.4 um2
     - 4.9%
   * - ``gsch_top``
     - +13.1, +11.6
     - +10.5, +11.3
     - 7,850
     - 1,311.0 um2
     - 5.6%

No level has overflow or router violations in grade-3. The top's worst path
is ``gnt_ready`` into the grant FIFO's output register::

    10.5      10    932.0   278.3   3.6     AO32x1_ASAP7_75t_R:51   gnt_ready   u_grant_fifo.out_data_q[0]$_DFFE_PP_/D
    12.1      10    931.6   276.9   1.6     BUFx4_ASAP7_75t_R:41    gnt_ready   u_grant_fifo.out_valid_q$_DFFE_PP_/D

The arrival inputs are not among the top's 30 worst paths, so neither edge
needed a register.

Utilization
-----------

The partitions stay in the cores of RTL freeze (``make
check-floorplan-gsch_slice_1ghz`` and ``-engine``, item frozen_core). Their
utilization is standard-cell area over the core less macros and their
halos, taps excluded.

.. list-table::
   :header-rows: 1

   * - Level
     - Floorplan
     - Placed, with scan
     - Clock tree
     - Global route
     - Routed
   * - ``gsch_slice``
     - 52.0%
     - 63.4%
     - 66.3%
     - 67.3%
     - 67.3%
   * - ``gsch_engine``
     - 45.9%
     - 52.7%
     - 55.5%
     - 56.3%
     - 57.0%

The first two columns are the floorplan check's. The later ones divide the
stage's cell area (the figures files of grade-3, which count repair and
clock buffers but no taps) by the free area of the floorplan check, 2,519.1
um2 in a slice and 10,537.0 um2 in the engine, so they also count the
tree's buffers that the placed figure has not yet. The top has no
utilization target. Its cells cover 13.1% of its free area at the
floorplan and 17.8% once placed.


Hand-off (handoff-1ghz-1)
-------------------------

``make handoff-as-built-1ghz`` and the grade's hand-off checks ran on
grade-3's layouts (the views' DEFs equal the final DEFs)::

    PASS pins: all 257 signal and clock pins have the same layer, rectangle and side in 1ghz and base, DEF and LEF
    PASS check-handoff-sdc: 6760 figure pairs of 6 cases within 1.0 ps
    PASS model 1ghz/base: 257 ports, 1386 figures compared at SS, TT, FF, 3 above 5 ps, each within its listed bound
    PASS context 1ghz/base: 99 AXI4-Lite ports, 438 slacks compared at SS, TT, FF, 438 relations equal, 438 above 5 ps, each within its listed bound, every floor met

The model's three differences above 5 ps are the latest ``clk``
insertion (472.6 against 496.2 ps at SS, 14.4 to 23.6 ps over the
corners). In the chip context the model's least AXI4-Lite input hold at FF
is 29.6 ps (``s_axil_aresetn``) with a minimum input delay of 0, where the
1.2 models missed by 13.5 ps, and the block's own is 52.3 ps. The fault
cases of the three checks pass on the grade. So does the floor's own
fault case, in which the comparison of the 900 MHz model fails on exactly
the 36 inputs whose hold is negative there and on nothing else.

Runs
====

Every run that reached a stage, newest last. Slack is setup at SS with
placement or extracted parasitics as the stage allows, in ns. Hold is
judged only from clock tree synthesis on. The commit is the one whose
sources the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells, area or utilization
   * - synth-1
     - 04cb87b
     - gsch_slice
     - synthesis
     - 0.000 (estimate)
     -
     -
     -
     -
     - 6,462 cells, 3,182 registers
   * - synth-1
     - 04cb87b
     - gsch_engine
     - synthesis
     - +0.002 (estimate)
     -
     -
     -
     -
     - 31,497 cells, 7,304 registers
   * - synth-1
     - 04cb87b
     - gsch_top
     - synthesis
     - +0.017 (estimate)
     -
     -
     -
     -
     - 3,846 cells, 2,014 registers
   * - place-1
     - d928c6b, 22 chains
     - gsch_slice
     - global placement
     - +0.086
     - 0
     -
     -
     -
     - utilization 0.632 with scan
   * - place-1
     - d928c6b, 22 chains
     - gsch_engine
     - global placement
     - +0.014
     - 0
     -
     -
     -
     - 4 chains of 1,826 flops
   * - place-1
     - d928c6b, 22 chains
     - gsch_top
     - global placement
     - -0.008
     - -0.008
     -
     -
     -
     - clk chain of 1,919 flops
   * - place-2
     - d928c6b
     - gsch_engine
     - global placement
     - +0.013
     - 0
     -
     -
     -
     - utilization 0.526, 8 chains
   * - place-2
     - d928c6b
     - gsch_top
     - global placement
     - +0.135
     - 0
     -
     -
     -
     - 2 clk chains and 1 clk_axi chain
   * - place-3
     - c5b1fc3
     - gsch_top
     - global placement
     - -0.015
     - -0.015
     -
     -
     -
     - chains of 959, 960 and 92 flops
   * - bench-1
     - c5b1fc3
     - gsch_top
     - RTL testbench
     -
     -
     -
     -
     -
     - 10 of 11 runs pass
   * - route-1
     - cdae09b
     - gsch_slice
     - routed, GDS
     - +0.051
     - 0
     - +0.009
     - 0
     - 0
     - 8,072 cells, 1,691 um2
   * - route-1
     - cdae09b
     - gsch_engine
     - routed, ECO, GDS
     - +0.025
     - 0
     - +0.011
     - 0
     - 0
     - 38,130 cells, 5,972 um2
   * - route-1
     - cdae09b
     - gsch_top
     - routed, GDS
     - +0.070
     - 0
     - +0.008
     - 0
     - 0
     - 7,428 cells, 1,267 um2
   * - signoff-slice-1
     - cdae09b
     - gsch_slice
     - whole sign-off
     - +0.064
     - 0
     - +0.011
     - 0
     - 0
     - FAIL: equiv, rtl, gatesim, clocks, power, ir
   * - signoff-slice-2
     - a4bbf05, before the grid change
     - gsch_slice
     - whole sign-off
     - +0.064
     - 0
     - +0.011
     - 0
     - 0
     - FAIL: ir 1.09%, clock slew
   * - signoff-slice-3
     - a4bbf05
     - gsch_slice
     - whole sign-off
     - +0.061
     - 0
     - +0.010
     - 0
     - 0
     - PASS
   * - signoff-engine-1
     - a4bbf05
     - gsch_engine
     - whole sign-off
     - -0.004
     - -0.005
     - 
     - 0
     - 0
     - FAIL: slack, structure, mutants
   * - route-2
     - 657fab2
     - all
     - routed, GDS
     - slice +0.052, engine +0.025, top +0.022
     - 0
     - slice +0.011, engine +0.012, top +0.025
     - 0
     - 0
     - 8,092 / 38,823 / 9,772 cells
   * - flat-2
     - route-2
     - whole block
     - flat timing
     - +0.049
     - 0
     - +0.001 (FF)
     - 
     - 
     - PASS in both modes
   * - signoff-slice-5
     - route-2
     - gsch_slice
     - whole sign-off
     - +0.061
     - 0
     - +0.010
     - 0
     - 0
     - PASS
   * - signoff-engine-2
     - 657fab2
     - gsch_engine
     - whole sign-off
     - +0.025 (flow)
     - 0
     - +0.012 (flow)
     - 0
     - 0
     - OPEN: mutants only (pending)
   * - signoff-top-1
     - 657fab2
     - gsch_top
     - whole sign-off
     - +0.022 (flow)
     - 0
     - +0.025 (flow)
     - 0
     - 1,996 (M4.W.3)
     - FAIL: ir 2.47%, drc, port buffers

   * - top-fix1
     - e2c8857
     - gsch_top
     - sign-off ir, electrical, drc only
     - +0.024 (flow)
     - 0
     - +0.022 (flow)
     - 0
     - M4.W.5 174, M4.S.2 434
     - ir 0.32% / 0.30% with no partition power counted (see ir-trace-1), ports buffered; pin drawing reverted (see top-fix-1)
   * - signoff-slice-6
     - 00b7742
     - gsch_slice
     - whole sign-off
     - +0.054 (flow)
     - 0
     - +0.011 (flow)
     - 0
     - M4.S.2 228
     - FAIL: lvs and drc from the drawn memory pins (reverted)
   * - top-fix2
     - 00b7742
     - gsch_top
     - sign-off drc only
     - +0.024 (flow)
     - 0
     - +0.022 (flow)
     - 0
     - M4.S.2 398
     - pin drawing reverted
   * - signoff-slice-7
     - 4c3b388
     - gsch_slice
     - whole sign-off
     - +0.064
     - 0
     - +0.010
     - 0
     - 0
     - PASS
   * - signoff-top-2
     - 4c3b388
     - gsch_top
     - whole sign-off
     - +0.029
     - 0
     - +0.022
     - 0
     - 2,064 (M4.W.3, tool row)
     - OPEN: mutants, drc (tool), levels

   * - signoff-engine-3
     - ab45348
     - gsch_engine
     - whole sign-off
     - +0.011
     - 0
     - +0.013
     - 0
     - 0
     - FAIL: mutants over all modules 27 of 30 passed under a stale pending row; control 12 of 20

   * - signoff-engine-4
     - 037ec6c
     - gsch_engine
     - whole sign-off
     - +0.011
     - 0
     - +0.013
     - 0
     - 0
     - OPEN: control mutants 12 of 20 only (pending); all modules 27 of 30

   * - route-3
     - e987112
     - all
     - routed, GDS
     - slice +0.054, engine +0.031, top +0.010
     - 0
     - slice +0.011, engine +0.005, top +0.030 (FF)
     - 0
     - 0
     - 8,148 / 37,312 / 11,242 cells
   * - flat-3
     - route-3
     - whole block
     - flat timing
     - +0.044
     - 0
     - +0.010 (FF)
     -
     -
     - PASS in both modes
   * - signoff-engine-5
     - 5917cab
     - gsch_engine
     - whole sign-off
     - +0.027
     - 0
     - +0.007
     - 0
     - 0
     - FAIL: record (wire length +6%, then recorded); open: control mutants 12 of 20
   * - signoff-slice-8
     - f9ce8e7
     - gsch_slice
     - whole sign-off
     - +0.064
     - 0
     - +0.010
     - 0
     - 0
     - PASS
   * - signoff-top-3
     - f9ce8e7
     - gsch_top
     - whole sign-off
     - +0.011
     - 0
     - +0.030
     - 0
     - 1,996 (M4.W.3, tool row)
     - FAIL: record (power without the slices' runs, cell area +8%); open: mutants 24 of 30, drc (tool), levels

   * - signoff-engine-6
     - ab84f8e
     - gsch_engine
     - whole sign-off
     - +0.027
     - 0
     - +0.007
     - 0
     - 0
     - PASS (control mutants 15 of 20, all 27 of 30)
   * - signoff-top-4
     - 200dd88
     - gsch_top
     - whole sign-off
     - +0.011
     - 0
     - +0.030
     - 0
     - 1,996 (M4.W.3, tool row)
     - FAIL: record (cell area, then recorded); open: mutants 25 of 30, drc (tool); levels pass

   * - signoff-slice-9
     - 9552c25
     - gsch_slice
     - whole sign-off
     - +0.064
     - 0
     - +0.010
     - 0
     - 0
     - PASS, with the corners run
   * - signoff-engine-7
     - 9552c25
     - gsch_engine
     - whole sign-off
     - +0.027
     - 0
     - +0.007
     - 0
     - 0
     - PASS, with the corners run (control mutants 15 of 20, all 27 of 30)

   * - signoff-top-5
     - 9552c25
     - gsch_top
     - whole sign-off
     - +0.011
     - 0
     - +0.030
     - 0
     - 1,996 (M4.W.3, tool row)
     - OPEN: mutants 25 of 30, drc (tool); levels and record pass

   * - top-hold-1
     - a66f48b
     - gsch_top
     - routed, GDS
     - +0.018
     - 0
     - +0.012 (FF, with the input allowance)
     - 0
     - 0
     - 7,825 cells, 1,299 um2
   * - flat-4
     - top-hold-1
     - whole block
     - flat timing
     - +0.047
     - 0
     - +0.010 (FF)
     -
     -
     - PASS in both modes
   * - signoff-top-6
     - a66f48b
     - gsch_top
     - whole sign-off
     - +0.022
     - 0
     - +0.011
     - 0
     - 1,996 (M4.W.3, tool row)
     - FAIL: record (cell area and wire length, then recorded); open: mutants 25 of 30, drc (tool)

   * - signoff-top-7
     - a8310e5
     - gsch_top
     - whole sign-off
     - +0.022
     - 0
     - +0.011
     - 0
     - 2,064 (M4.W.3, tool row)
     - OPEN: mutants 25 of 30, drc (tool); levels and record pass
   * - ir-trace-1
     - e2c8857
     - gsch_top
     - sign-off ir only, rebuilt in a separate folder
     -
     -
     -
     -
     -
     - 0.22% with the partitions at 0 W, against 1.39% / 1.45% with them (see ir-trace-1)
   * - rev2-1
     - 380f6da
     - gsch_top-rev2
     - routed, GDS
     - +0.037 (flow)
     - 0
     - +0.011 (FF, flow)
     - 0
     - 0
     - 8,188 cells, 1,327 um2, die 285.66 x 168.48 um
   * - flat-rev2-1
     - rev2-1
     - whole block, second revision
     - flat timing
     - +0.047
     - 0
     - +0.010 (FF)
     -
     -
     - PASS in both modes
   * - signoff-rev2-1
     - 9d8ad8a
     - gsch_top-rev2
     - whole sign-off
     - +0.047
     - 0
     - +0.010
     - 0
     - 1,507 (M4.W.3, tool row)
     - FAIL: mutants 25 of 30, record (no row yet, then recorded); open: drc (tool); frozen and goals pass
   * - release-1
     - c7ff0f8
     - every level, both revisions
     - release run from empty
     - +0.022 (top), +0.047 (second revision)
     - 0
     - +0.011, +0.010
     - 0
     - 2,064 and 1,507 (M4.W.3, tool rows)
     - 22 of 24 steps: slice and engine PASS, base top OPEN (tool row), second revision FAIL on record (eight figures not yet recorded)
   * - release-2
     - 8c37875
     - every level, both revisions
     - release run from empty
     - +0.022 (top), +0.047 (second revision)
     - 0
     - +0.011, +0.010
     - 0
     - 2,064 and 1,507 (M4.W.3, tool rows)
     - 22 of 24 steps: slice and engine PASS, both tops OPEN on the tool row alone; every own check passes (release 1.0)
   * - top-fix3
     - 9ebd177 and the new memory entries
     - every level, both revisions
     - sign-off macros, drc and lvs only
     -
     -
     -
     -
     - 2,064 and 1,507 (M4.W.3, tool rows)
     - memories given lef, lib and model: no change at any level (see top-fix-3)
   * - ir-trace-2
     - 9ebd177, and a probe checkout
     - gsch_top-rev2
     - sign-off ir only, rebuilt in a separate folder
     -
     -
     -
     -
     -
     - VDD rise traced to the horizontal straps' 1.08 um shift; the base's strap places read 1.49% (see ir-trace-2)
   * - handoff-model-1
     - 79b54e4 and the comparison scripts
     - gsch_top, both revisions
     - timing models against the routed top, SS and FF
     -
     -
     -
     -
     -
     - PASS in both: 152 of 462 figures above 5 ps, each listed with its cause (the divided clock's load, the reset exception); fault case fails on gnt_ready alone
   * - handoff-sdc-1
     - 0cf8cc1
     - every level, both revisions
     - hand-off SDCs and their check
     - +0.019 (ports, top)
     - 0
     - +0.007 (ports, engine, FF)
     -
     -
     - check-handoff-sdc PASS, one SDC a level, mode and corner, 13,520 port figures equal to the project's constraints at the same corner within 1 ps; its fault case fails as it should
   * - signoff-slice-10
     - 3f702a6
     - gsch_slice
     - whole sign-off, memories as black boxes
     - +0.064
     - 0
     - +0.010
     - 0
     - 0
     - PASS
   * - signoff-engine-8
     - 3f702a6
     - gsch_engine
     - whole sign-off, memories as black boxes
     - +0.027
     - 0
     - +0.007
     - 0
     - 0
     - PASS
   * - signoff-top-8
     - 0cf8cc1
     - gsch_top
     - whole sign-off, memories as black boxes
     - +0.022
     - 0
     - +0.011
     - 0
     - 2,064 (M4.W.3, tool row)
     - OPEN: drc (tool) alone
   * - release-3
     - 0cf8cc1
     - every level, both revisions
     - release run from empty
     - +0.022 (top), +0.047 (second revision)
     - 0
     - +0.011, +0.010
     - 0
     - 2,064 and 1,507 (M4.W.3, tool rows)
     - 26 of 28 steps: slice and engine PASS, both tops OPEN on the tool row alone; every own check, the hand-off SDC and model checks pass (release 1.1)
   * - aclk-port-0
     - not committed
     - gsch_top, gsch_top-rev2
     - global route (second revision), final (base)
     - +0.002 (second revision, global route)
     - 
     - 
     - 1 edge (second revision)
     - 
     - s_axil_aclk buffer inserted at placement; the tree took it for a sink (pin at 567 ps at SS); dropped
   * - signoff-top-9
     - 42ee062
     - gsch_top
     - whole sign-off, s_axil_aclk buffer on the clk_axi root net
     - +0.027
     - 0
     - +0.011
     - 0
     - 1,948 (M4.W.3, tool row)
     - OPEN: drc (tool) alone; the layout's timing model has no arc to s_axil_aclk (handoff-model-2)
   * - handoff-model-2
     - 42ee062
     - gsch_top, both revisions
     - timing models at SS, TT and FF and in the chip context
     - 
     - 
     - 
     - 
     - 
     - FAIL on s_axil_aclk alone (no arc in the models); fault cases pass
   * - signoff-top-10
     - a9cb1d4
     - gsch_top
     - whole sign-off, s_axil_aclk buffer on the divider's output
     - +0.020
     - 0
     - +0.011
     - 0
     - 1,960 (M4.W.3, tool row)
     - FAIL: sdc (s_axil_aclk's period not given), OPEN: drc (tool)
   * - aclk-port-1
     - a9cb1d4
     - gsch_top, gsch_top-rev2
     - final
     - +0.018 (top), +0.028 (second revision)
     - 0
     - +0.012, +0.008
     - 0
     - 0
     - own checks pass; s_axil_aclk at its pin 482.6 ps at SS (base)
   * - handoff-model-3
     - 5da89c4
     - gsch_top, both revisions
     - timing models at SS, TT and FF and in the chip context
     - 
     - 
     - 
     - 
     - 
     - PASS: 6 figures above 5 ps a revision, 438 context slacks, all within listed bounds; fault cases pass
   * - signoff-top-11
     - 5da89c4
     - gsch_top
     - whole sign-off
     - +0.020
     - 0
     - +0.011
     - 0
     - 1,960 (M4.W.3, tool row)
     - OPEN: drc (tool) alone
   * - signoff-rev2-2
     - 5da89c4
     - gsch_top-rev2
     - whole sign-off
     - +0.034
     - 0
     - +0.010
     - 0
     - 1,507 (M4.W.3, tool row)
     - OPEN: drc (tool) alone; frozen against the base: 0 changes
   * - release-4
     - dbbff3e
     - every level, both revisions
     - release run from empty
     - +0.020 (top), +0.034 (second revision)
     - 0
     - +0.011, +0.010
     - 0
     - 1,960 and 1,507 (M4.W.3, tool rows)
     - 27 of 30 steps: the context fault case's harness failed on six listed-difference lines; tops OPEN on the tool row alone
   * - release-5
     - f9bc806
     - every level, both revisions
     - release run from empty
     - +0.020 (top), +0.034 (second revision)
     - 0
     - +0.011, +0.010
     - 0
     - 1,960 and 1,507 (M4.W.3, tool rows)
     - 28 of 30 steps: slice and engine PASS, both tops OPEN on the tool row alone; every own check and fault case passes (release 1.2)
   * - grade-1
     - d499339
     - 1.0 GHz grade, every level
     - final (GDS)
     - +0.040 (slice), +0.003 (engine), +0.013 (top)
     - 0
     - +0.010, +0.008, +0.012
     - 0
     - 0
     - engine input ports -0.006 in a sign-off slack run at 750 ps budgets
   * - grade-2
     - 2569740 (work tree)
     - 1.0 GHz grade, engine
     - global route
     - +0.018
     - 0
     - -0.020 (FF)
     - 1 edge
     - -
     - hold repair kept the setup margin; not routed
   * - grade-3
     - 2569740
     - 1.0 GHz grade, every level
     - final (GDS)
     - +0.118 (slice), +0.052 (engine), +0.011 (top)
     - 0
     - +0.011, +0.014, +0.011
     - 0
     - 0
     - partitions at 650 ps outside; 7,975, 38,227 and 7,850 cells; SLVT 2.4%, 4.9%, 5.6%; flat timing +0.049 setup, +0.011 hold
   * - handoff-1ghz-1
     - fb10d01
     - 1.0 GHz grade
     - hand-off views and checks
     - -
     - -
     - -
     - -
     - -
     - pins, SDC, model and context checks pass; least model hold of an AXI4-Lite input at FF +0.030
   * - signoff-slice-1ghz-1, signoff-engine-1ghz-1, signoff-top-1ghz-1
     - 2569740 to 5a8d8ca (layouts of grade-3)
     - 1.0 GHz grade, every level
     - whole sign-off
     - +0.124, +0.064, +0.010
     - 0
     - +0.011, +0.013, +0.011
     - 0
     - 1,948 at the top (M4.W.3, tool row)
     - slice and engine PASS, top OPEN on the tool row alone
   * - release-6
     - eee5015
     - every level, both revisions and the 1.0 GHz grade
     - release run from empty
     - +0.020 (top), +0.034 (second revision), +0.010 (grade)
     - 0
     - +0.011, +0.010, +0.011
     - 0
     - 1,960, 1,507 and 1,948 (M4.W.3, tool rows)
     - 50 of 53 steps: slices and engines PASS, three tops OPEN on the tool row alone; every own check and fault case passes; base DEFs equal release 1.2's (release 1.3)
   * - eco1-1
     - ddb3cb6
     - ECO 1 on both 900 MHz tops
     - ECO and final stage
     - +0.018 (base), +0.028 (second revision), unchanged
     - 0
     - +0.012, +0.008 at FF, unchanged
     - 0
     - 0
     - 39 hold buffers a top (7,841 and 8,290 cells); least AXI4-Lite input hold at FF with a minimum input delay of 0, ideal edge: +0.051, +0.054
   * - handoff-eco1-1
     - 5f6aad2 to 9057753
     - ECO 1 tops, both revisions
     - hand-off views and checks
     - -
     - -
     - -
     - -
     - -
     - pins, SDC, model, context (every floor met) and ECO model comparison pass; least model hold of an AXI4-Lite input at SS, TT, FF +0.099, +0.055, +0.029 (base), +0.094, +0.056, +0.032 (second revision)
   * - signoff-eco1-1, signoff-rev2-eco1-1
     - 5fa2e61 (layouts of eco1-1)
     - ECO 1 tops, both revisions
     - whole sign-off with --record
     - +0.020, +0.034
     - 0
     - +0.011, +0.010
     - 0
     - 1,960 and 1,507 (M4.W.3, tool rows)
     - base OPEN on the tool row alone; second revision FAIL on drc alone, its row added during the run; frozen: 39 cells added, none moved

   * - release-7
     - 7b6ccaf
     - every level that ships, both revisions with ECO 1 and the 1.0 GHz grade
     - release run from empty
     - +0.020 (base), +0.034 (second revision), +0.010 (grade)
     - 0
     - +0.011, +0.010, +0.011
     - 0
     - 1,960, 1,507 and 1,948 (M4.W.3, tool rows)
     - 60 of 63 steps: slices and engines PASS, three tops OPEN on the tool row alone; every own check and fault case passes; ECO 1 DEFs equal eco1-1's, release 1.2 tops' equal release 1.2's, the grade's equal release 1.3's (release 1.4)
   * - handoff-names-1
     - 47d9b9a to 5325da8
     - 1.0 GHz grade and base, hand-off
     - hand-off views renamed and checked
     - -
     - -
     - -
     - -
     - -
     - the grade's 46 views renamed; SDC, model, context, pins and the four fault cases pass on them; both grades in one library: 253 structures shared and equal, none differs; fault case 27 of 27 names, edited LEFs 30 of 30
   * - release-8
     - 846780e
     - every level that ships, both revisions with ECO 1 and the 1.0 GHz grade
     - release run from empty
     - +0.020 (base), +0.034 (second revision), +0.010 (grade)
     - 0
     - +0.011, +0.010, +0.011
     - 0
     - 1,960, 1,507 and 1,948 (M4.W.3, tool rows)
     - 64 of 67 steps: slices and engines PASS, three tops OPEN on the tool row alone; every own check and fault case passes; the seven shipping levels' final DEFs equal release 1.4's; the grade's views renamed, both grades in one library pass (release 1.5)
   * - eco2-1
     - ccca019 to ab59bc4
     - partitions of both grades, ECO 2; the base's ECO 2 top
     - metal-only ECO, drc of the top
     - unchanged
     - 0
     - unchanged
     - 0
     - 0 M4.W.3 at gsch_top-eco2 (drc alone, 111 windows)
     - 602 vias redrawn in each slice and 2,628 in each engine; frozen check of the slice 25 of 25; target check and its seven fault cases pass
   * - release-9
     - ab59bc4
     - the seven ECO 2 levels, with every level built from empty
     - release run from empty
     - +0.020 (base), +0.034 (second revision), +0.010 (grade)
     - 0
     - +0.011, +0.010, +0.011
     - 0
     - 0 at the three tops
     - 68 of 75 steps: the seven ECO 2 sign-offs FAIL on the record item alone (the tops also on levels, which reads the partitions' reports); drc passes at the three tops; every own check and fault case passes; figures equal release-8's
   * - eco2-record
     - ab59bc4 and the recorded rows
     - the seven ECO 2 levels
     - whole sign-off with --record, working checkout
     - as release-9
     - 0
     - as release-9
     - 0
     - 0
     - rows of runs/signoff.csv written for the seven levels; SIGNOFF PASS at all seven
   * - release-10
     - be35d6e
     - the seven ECO 2 levels, with every level built from empty
     - release run from empty (release 1.6)
     - +0.020 (base), +0.034 (second revision), +0.010 (grade)
     - 0
     - +0.011, +0.010, +0.011
     - 0
     - 0 at the three tops
     - 75 of 75 steps: SIGNOFF PASS at all seven shipping levels; every own check and fault case passes; figures equal release-9's; hand-off views equal release-9's byte for byte
   * - release-10-bars
     - be35d6e
     - the seven ECO 2 levels, on release-10's build
     - whole sign-off with --release, same clone
     - as release-10
     - 0
     - as release-10
     - 0
     - 0 at the three tops
     - SIGNOFF PASS at all seven under the release bars; slices' mutants 90.0%, control 95.0%, branches 98.0% without their own testbench
   * - axi-reset-1
     - d6df204 to 761363d
     - the three tops laid out again with the new register file; the seven ECO 2 levels
     - testbench, layout, ECO 1, own checks, whole sign-off with --record
     - +0.038 (base), +0.032 (second revision), +0.016 (grade)
     - 0
     - +0.010, +0.010, +0.010
     - 0
     - 0 at the three tops (sampled windows)
     - axi_reset fails on release 1.6's RTL and passes on d6df204; refill 17.21 per message pulled; partitions' DEFs unchanged; 3,833 cells in the top; three hand-off checks failed first and list their causes; SIGNOFF PASS at all seven
   * - release-11
     - 761363d
     - the seven ECO 2 levels, with every level built from empty
     - release run from empty with --release (release 1.7)
     - +0.038 (base), +0.032 (second revision), +0.016 (grade)
     - 0
     - +0.010, +0.010, +0.010
     - 0
     - 0 at the three tops
     - 75 of 75 steps: SIGNOFF PASS at all seven under the release bars; every own check and fault case passes; final DEFs equal release 1.7's records; hand-off views equal axi-reset-1's byte for byte

Records
-------

* `First synthesis <synth-1.rst>`_
* `First placement of every level <place-1.rst>`_
* `First sign-off testbench run <bench-1.rst>`_
* `First clock trees, routing and sign-off <route-1.rst>`_
* `First flat timing <flat-1.rst>`_
* `RTL freeze <rtl-freeze.rst>`_
* `Top fixes after the first whole sign-off <top-fix-1.rst>`_
* `Engine scan chain ends and a rebuild from empty <route-3.rst>`_
* `Hold margin of the top <top-hold-1.rst>`_
* `The top's static drop before and after top-fix1 <ir-trace-1.rst>`_
* `Second revision: first layout and sign-off <rev2-1.rst>`_
* `Release runs <release-2.rst>`_
* `Release run release-3 <release-3.rst>`_
* `M4.W.3 at the tops, third attempt <top-fix-3.rst>`_
* `Second revision's static drop <ir-trace-2.rst>`_
* `Timing models against the routed top <handoff-model-1.rst>`_
* `Timing models at every corner and in the chip context <handoff-model-2.rst>`_
* `A buffer of its own for the forwarded clock <aclk-port-1.rst>`_
* `Release runs release-4 and release-5 <release-4.rst>`_
* `1.0 GHz grade: synthesis, placement and the first layouts <grade-1.rst>`_
* `Release run release-6 <release-6.rst>`_
* `Hand-off SDCs resolved on the routed levels <handoff-sdc-1.rst>`_
* `ECO 1: AXI4-Lite input hold of the 900 MHz tops <eco1.rst>`_
* `Release run release-7 <release-7.rst>`_
* `The grade's views under names of their own <handoff-names-1.rst>`_
* `Release run release-8 <release-8.rst>`_
* `ECO 2: grid vias that are legal with the memories black-boxed <eco2-1.rst>`_
* `Release run release-9 <release-9.rst>`_
* `Release run release-10, release 1.6 <release-10.rst>`_
* `AXI reset of the register file, and the tops laid out again <axi-reset-1.rst>`_
* `Release run release-11, release 1.7 <release-11.rst>`_

First synthesis (synth-1)
=========================

Commit 04cb87b (the engine's arrival buffer still with its 12-place read
mux), all three levels with the project's synthesis script, SS
libraries, RVT with LVT allowed, the functional constraints and four
threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Planned cells
     - Estimated slack (ns)
   * - gsch_slice
     - 6,462
     - 3,182
     - 24,000
     - 0.000
   * - gsch_engine
     - 31,497
     - 7,304
     - 20,000
     - +0.002
   * - gsch_top
     - 3,846
     - 2,014
     - 10,000
     - +0.017

The whole block comes to about 61,000 cells against about 126,000 planned.
The slice is a quarter of its plan. Its flop levels are clock-gated per
node, so the 127 nodes cost no hold multiplexers, and a node keeps only the
ID bits below it. The sizing parameter ``FLOP_LEVELS`` can only take 7
(planned) or 6 (accepted), and 6 gives a smaller slice (5,238 cells against
8,239 in the slice's own trial synthesis), so it stays at 7, the value
nearest the plan. Nothing was added to reach a size. The engine is 1.6
times its plan. The list of 32 (11,700 cells) and the four climbing-SET
tables (about 2,700 each) are most of it.

The floorplan sizes are taken from these counts rather than from the
plan's first estimates.

The estimate's worst paths were a register-file level into a flop level in
the slice, a list entry into the decision in the engine, and ``gnt_ready``
into the grant FIFO's count at the top. The last one was restructured so
that the pop only selects between two counts formed ahead of it.

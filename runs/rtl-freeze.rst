RTL freeze
==========

The RTL was frozen at commit 9920a90. Later RTL changes need a reason from
a report, a review or a failing test, and coverage runs in CI from here on.
The one change since is the register file's reset at commit d6df204, for
the failing axi_reset case of the testbench (axi-reset-1), which makes the
top 3,833 cells after synthesis.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Registers
     - Utilization at the floorplan
     - Target
   * - gsch_slice
     - 6,462
     - 3,182
     - 52.1%
     - 52%
   * - gsch_engine
     - 31,623
     - 7,304
     - 45.9%
     - 46%
   * - gsch_top (partitions as views)
     - 3,830
     - 2,014
     - not a target
     -

With four slices the block has about 61,000 cells after synthesis and
about 81,000 once laid out (8,092 a slice, 38,823 in the engine and 9,772
in the top, fill and taps left out), against about 126,000 in the plan.
``FLOP_LEVELS`` is 7. The outline of the top is 285.66 x 187.20 um, 1.526:1,
and 1.696:1 once the south 10% is ceded.

The figures come from the synthesis and floorplan of the flow at commit
a4bbf05 and later, on the frozen RTL.

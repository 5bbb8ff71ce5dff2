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

Records
-------

* `First synthesis <synth-1.rst>`_
* `First placement of every level <place-1.rst>`_
* `First sign-off testbench run <bench-1.rst>`_

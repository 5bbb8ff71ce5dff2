First flat timing of the top (flat-1)
====================================

The top is signed off with the partitions as Liberty views, so its own
timing never sees a path inside a slice or the engine, and it counts port
budgets and clock arrival over its own registers alone. ``make -j 3
flat-timing`` times the whole block flat instead. It links the final
netlists of the top, the four slices and the engine as one design, reads
each level's SPEF (a partition's once for each instance, with ``-path``),
reads the top's SDC of each mode with propagated clocks, and times one mode
and corner in each timer session. The SRAMs get the typical view with 10%
derate, as in the partitions' constraints. The reports are in build/flat/,
with one line for each mode and corner in summary.rpt.

The run used the final databases of 22 December (SPEF written at 07:06 UTC
for the slice, 07:15 for the engine and 07:19 for the top). Their
final-stage stamps match the flow scripts of commit 7fd7832, and the top was
laid out on the partitions' present LEF and Liberty views. The design has
about 77,000 cells without fill and taps (21,982 registers on ``clk``).

.. list-table:: Worst slack in ps, flat against the top's own timing
   :header-rows: 1

   * - Mode, corner
     - Flat setup
     - Flat hold
     - Top's own setup
     - Top's own hold
   * - func, SS
     - +32.4 (inside the engine)
     - +31.1
     - +72.7
     - +31.1
   * - func, FF
     - +300.5
     - **-1.2** (TNS -1.2)
     - +279.7
     - +9.1
   * - shift, SS
     - +617.1
     - +31.1
     - not timed
     - not timed
   * - shift, FF
     - +826.5
     - +4.4
     - not timed
     - not timed

The top's own figures come from its final stage (gsch_top.figures.rpt),
which times ``func`` only, with both corners in one session and scan enable
left free. Every loaded net was annotated in all four sessions, no endpoint
was unconstrained, and the summary reads FAIL because of the one hold path
at FF.

Where they differ
-----------------

Setup at SS is worse flat because the worst path lies inside the engine,
which the top cannot see::

     32.4  u_engine u_engine u_engine/g_slice[0].u_port.climbing[29]$_DFFE_PP_/QN -> u_engine/g_slice[0].u_port.group_min[3][14]$_DFFE_PP_/D

The top's own worst path, ``gnt_ready`` into the grant FIFO, is unchanged
flat. The buses between the engine and the slices have plenty of room, with
a worst setup slack of +518.8 ps (engine to slice) and +620.6 ps (slice to
engine) at SS, and a worst hold slack of +55.9 ps at FF (slice 0's
``root_key[15]`` into the engine). Across the top's edge of the partitions
the tightest path is hold at FF from ``scan_in[19]`` into the engine's chain
(+18.5 ps), and the engine's outputs into the top keep +51.6 ps. The engine alone reports +13.2 ps at SS on
``root1_id[0]`` against its 833 ps input budget, so the quarter-period
port budgets are conservative, as planned. The worst path of each boundary
class is in the ``.rpt`` of each run, and in full in the ``.boundary.rpt``.

Hold at FF fails flat on a port of the top::

     -1.2  top      top      scan_in[24] -> u_arrival_fifo.g_entry[11].entry_data_q[32]$_DFF_P_/SI
      3.3  top      top      arr_data[3] -> u_arrival_fifo.input_data_q[3]$_DFFE_PP_/D

The port budgets count from the mean arrival of ``clk`` at the registers.
Flat, that mean is taken over all 21,982 registers and comes to 168.7 ps at
FF. The top's own timing takes its 1,922 registers alone, at 190.2 ps (at SS
267.2 against 301.0 ps). So every input port of the top has about 21 ps less
hold margin flat, and the two paths above lose it. The same port leaves
+4.4 ps in shift at FF. Register-to-register hold
in the top is the same in both views (the arrival FIFO's internal paths
read +9.1 ps at FF either way). The cause is the clock plan, which asks for
the top's registers to be balanced to the partitions' sinks. They sit about
21 ps (FF) to 34 ps (SS) late, within the skew limit but enough to take the
hold margin of the top's input ports. Either the top's register branches are
pulled in towards the partitions' sinks, or the flow repairs hold with
that margin in hand. Until then this stays open as a failing figure.

Failure on a bad input
----------------------

A scratch copy of the functional SDC with the ``clk`` period cut from
1,111 to 900 ps (build/flat/bad_period/) made the run fail as it should.
The worst setup path moved by exactly the 211 ps taken off the period:

.. code-block:: text

   mode   corner  setup_ps setup_tns_ps  hold_ps hold_tns_ps unannotated unconstrained time_s  result
   func   SS        -178.6   -164353.6     31.1        0.0           0             0     97  FAIL (negative setup slack)
   func   FF          89.5         0.0     -1.2       -1.2           0             0     98  FAIL (negative hold slack)
   shift  SS         617.1         0.0     31.1        0.0           0             0    101  PASS
   shift  FF         826.5         0.0      4.4        0.0           0             0     90  PASS
   FAIL

Findings about the script
-------------------------

In shift the SDC holds ``scan_en`` at 1, which reaches every clock gate's
``SE``. The timer then keeps only the gate's conditional fall arc from
``CLK`` to ``GCLK``, and the first try left 17,483 endpoints behind the
765 gates without a clock, on which both shift lines of the summary failed. The script holds the gates' ``SE`` at 0 in shift
instead, so the clock passes on the same arcs. The gates' enable checks are
then timed in shift too, which can only add paths.

Reading the top's SPEF a second time after the SDC, which is the usual cure
for a load set after the parasitics, left 702 nets that cross into the
partitions partially annotated and did not change any port arrival. The
script reads every SPEF once, before the SDC, so that the port budgets are
measured on the annotated clock trees.

A first run on an earlier set, whose top had been laid out before the slice
was rebuilt with a new LEF, also failed on that LEF. The summary names every
partition view that changed since the top was laid out, and fails on a
changed LEF.

What was not checked
--------------------

* The parasitics are the flow's own extraction at each level. They were not
  extracted afresh, and ASAP7 has one set of rules for both corners.
* 466 drivers have no SPEF entry. All of them drive nets with no load
  (unused carry outputs and unused SRAM read bits), so they are not counted.
* Every SRAM timing arc rests on the typical view with the derate. Paths
  through an SRAM are marked as estimates in the reports, and none was
  among the worst in this run.
* The typical corner, crosstalk and the top's own sign-off on this build
  were not run.

Each session took 1:39 to 2:06 minutes and 1.5 to 1.6 GB, with three
sessions at a time, and the whole target took 3 minutes 32 seconds.

Timing models at every corner, and the chip's context for the AXI4-Lite link (handoff-model-2)
==============================================================================================

This run measures the top's timing models again on the layout of commit
42ee062, with the ``s_axil_aclk`` port buffer. handoff-model-1 had traced
most of the models' differences from the routed top to the load on that
pin. The run also brings two changes. ``make check-handoff-model`` now compares the SS, TT
and FF models with both figures of every port at each corner (setup and
hold at inputs, latest and earliest arrival at outputs, latest and
earliest insertion of ``clk``). ``constraints/gsch_top.model_context.tcl``
gives the chip the two-cycle relation of the AXI4-Lite link for an instance
of the model, and ``make check-handoff-model-context`` times that link in a
wrapper around the model against the routed top under its own
constraints. The models and routed tops are those of the hand-off folder
of that layout, read as they stood.

Each check runs router sessions of four threads, one at a time, about
3 s and 0.42 GB each.

.. list-table::
   :header-rows: 1

   * - Target
     - Sessions
     - Time
     - Result
   * - ``check-handoff-model``
     - 24
     - 24 s and 35 s in two runs
     - FAIL in both revisions, on ``s_axil_aclk`` alone
   * - ``check-handoff-model-fault``
     - 6
     - 6 s
     - PASS
   * - ``check-handoff-model-context``
     - 12
     - 12 s and 14 s
     - FAIL in both revisions, 441 lines each
   * - ``check-handoff-model-context-fault``
     - 9
     - 7 s and 8 s
     - PASS

.. code-block:: text

   FAIL port s_axil_aclk max: model none, block 504.79 (ss)
   FAIL port s_axil_aclk min: model none, block 262.59 (ff)
   FAIL SS: the model has no arc from clk to s_axil_aclk, so u_model_s_axil_aclk has no delay at the pin
   FAIL port s_axil_awvalid hold SS: slack difference -493.26 ps, not listed
   FAIL port gnt_ready setup: difference 30.00 ps at SS, not listed
   PASS check-handoff-model-fault: the comparison failed on gnt_ready alone
   setup relations that fail: 219 of 219 AXI4-Lite setup paths, other lines: 0
   PASS check-handoff-model-context-fault: without the multicycle paths the comparison fails on the setup relation of every AXI4-Lite port with a path

The models against the routed top
---------------------------------

With the port buffer the load on ``s_axil_aclk`` no longer reaches the
``clk_axi`` registers, and every difference that handoff-model-1 had
traced to it is gone. Ten of the eleven listed differences no longer held
and were removed: nine matched no port at any corner, and the latest
insertion of ``clk`` now differs the other way, for another cause. Two
causes remain above 5 ps, each listed now by corner, because its size
follows the corner's delays.

.. list-table:: Largest difference in ps, model less block, base (SS, TT, FF)
   :header-rows: 1

   * - Figure
     - handoff-model-1 (release-2 layout, SS and FF only)
     - handoff-model-2
   * - AXI4-Lite, late
     - +329.7
     - +4.01, +2.23, +1.27
   * - AXI4-Lite, early
     - +123.7
     - -0.70, -0.52, -0.43
   * - scan, late
     - +329.2
     - +0.58, +0.61, +0.28
   * - scan, early
     - +93.8
     - -0.36, -0.28, -0.20
   * - ``s_axil_aresetn`` setup
     - +70.8
     - +102.31, +71.34, +50.78
   * - ``s_axil_aresetn`` hold
     - +94.9
     - 0.00, 0.00, 0.00
   * - ``clk`` latest insertion
     - +280.1
     - -22.83, -17.10, -13.94
   * - ``clk`` earliest insertion
     - +2.2
     - +3.16, +2.49, +2.15

The second revision gives the same picture (+4.44 ps at most on AXI4-Lite,
+111.29, +76.53 and +53.99 ps on ``s_axil_aresetn`` setup, -23.62, -17.59
and -14.30 ps on the latest insertion).

The latest insertion of ``clk`` is now lower in the model. Its latest sink
is a ``clk_axi`` register of the top, and the model's figure is the block's
divided by 1.05 at every corner (456.60 against 479.43 ps at SS, 341.97
against 359.07 ps at TT, 278.73 against 292.67 ps at FF in the base), which
is the late derate that the model's clock tree delays are written without.

The setup of ``s_axil_aresetn`` still differs by the dropped ``-to``
exceptions alone: the routed top without them gives the model's figure
exactly at all three corners. The gap grew from 70.8 to 102.3 ps at SS
because the block's own figure at ``axi_reset_stage_q`` moved from
-294.8 to -325.5 ps with the new layout, while the model's stayed
(-224.0, now -223.2 ps). The bounds are +115, +80 and +57 ps at SS, TT
and FF, and -25, -19 and -16 ps on the latest insertion.

The new failure is ``s_axil_aclk``. The models of this layout carry no
arc from ``clk`` to it at any corner, in either revision. The pin is
written as a clock output with no timing group, where the release-3
models had a ``rising_edge`` arc of 406.6 ps and more at SS. The
base's SS model was written again by hand, to a scratch folder and not into the
hand-off, three ways: from this database with the project's SDC (no arc),
from this database with the ``s_axil_aclk`` clock removed and its budgets
moved to ``clk_axi`` (no arc), and from the release-3 database with the
project's SDC (the arc is there). The port buffer is therefore what
removes the arc. The check fails on those six figures in each revision
and nothing else, and it stays failing until the models are written again
with the arc. That needs a change to how the abstract is written or to
the port buffer, and a new hand-off, neither of which this run made.

``check-handoff-model-fault`` now compares its faulty copy against the SS
comparison on the Liberty as built, so that a failure that the comparison
already shows neither hides the fault nor stands in for it. The copy added
exactly one line, on ``gnt_ready``.

The load on ``s_axil_aclk``
---------------------------

Sessions by hand at SS, with 46, 92 and 184.32 fF set on the pin, left
every ``clk_axi`` register and every AXI4-Lite figure as at 10 fF (latest
``clk_axi`` register 479.43 ps in the base, 496.02 ps in the second
revision). The pin's own latest arrival grew from 504.8 to 563.6, 643.5 and
803.5 ps in the base (518.0 to 819.6 ps in the second revision), so the
neighbour's limit of 92 fF stands.

The AXI4-Lite link in its chip context
--------------------------------------

The context file makes the forwarded clock on the model's ``s_axil_aclk``
pin (divided by two from its ``clk`` pin) and gives the AXI4-Lite inputs
``set_multicycle_path 2 -setup -end`` and ``1 -hold -end`` from that clock,
and the outputs ``2 -setup -start`` and ``1 -hold -start`` to it. In the
wrapper every worst path lands on the block's edges: 2,222 ps from launch
to capture for setup and 0 for hold, on the 73 AXI4-Lite ports that have
paths, at every corner and in both revisions. Without the arc, though, the
forwarded clock leaves the model at the ``clk`` edge itself, and every
slack is off by the pin's clock latency.

.. code-block:: text

   port               dir check | SS     model     block     diff rel m rel b | ...
   s_axil_awvalid     inp setup |      1296.44    855.17   441.27  2222  2222 | ...
   s_axil_awvalid     inp hold  |      -418.41     74.85  -493.26     0     0 | ...
   s_axil_rvalid      out setup |       429.62    923.48  -493.86  2222  2222 | ...
   s_axil_rvalid      out hold  |       552.29    107.55   444.74     0     0 | ...

.. list-table:: AXI4-Lite slack difference in ps, model with the context less block
   :header-rows: 1

   * - Ports and check
     - Base SS
     - Base FF
     - Second SS
     - Second FF
   * - inputs, setup
     - +342.72 to +445.03
     - +215.07 to +265.85
     - +345.11 to +456.40
     - +216.82 to +270.82
   * - inputs, hold
     - -493.26
     - -294.84
     - -509.19
     - -301.88
   * - outputs, setup
     - -493.93 to -493.36
     - -295.17 to -294.84
     - -509.86 to -509.31
     - -302.22 to -301.89
   * - outputs, hold
     - +444.33 to +444.75
     - +265.42 to +265.75
     - +455.69 to +456.10
     - +270.44 to +270.69

The block's worst input path at SS shows where these come from. Its launch
clock reaches the pin 500.00 ps late, and 54.97 ps of common path
pessimism is removed from it, because ``s_axil_aclk`` and the capturing
``clk_axi`` register share the clock path from the ``clk`` pin through the
divider. 500.00 less 54.97 is 445.03 ps, the largest input setup
difference (the model's own setup arcs take up to 4 ps from it, and
``s_axil_aresetn`` its synchronizer stage), and the early 438.29 ps plus
54.97 is the 493.26 ps of every input hold difference.

To see what the context file gives once the model has the arc, the
base's SS wrapper ran once more by hand, with the forwarded clock's source
latency set to the block's 500.00 ps late and 438.29 ps early. Every slack
then came within -54.96 to -58.98 ps of the block and ``s_axil_aresetn``
setup within -157.28 ps, the model being the pessimistic side in every
case. The first figure is the common path pessimism that a model cannot
remove between its own arcs. The second is the synchronizer stage, which
the model times against ``clk`` with both clock latencies, where the block
bounds it with ``set_max_delay -ignore_clock_latency``. These figures come
from a latency typed in, not from a model, so nothing was listed from
them and ``tests/handoff/context_differences.txt`` is empty.

The fault case removes the four ``set_multicycle_path`` lines from a copy
of the context file with a sed rule (the target checks that exactly four
lines went). Every AXI4-Lite setup relation then fails, 1,111 ps in the
model against 2,222 ps in the block, on 219 of 219 figures, and every
added failure names an AXI4-Lite port. Hold does not move, since without a
multicycle path the default hold check already falls on the launch edge.

The relation rests on the divider, which toggles at every rising edge of
``clk``. ``make check-xreset-placed`` on this layout's placed netlist
passed, which includes its check that ``s_axil_aclk`` changes in every
``clk`` cycle from shortly after power-up to the end of the run, through a
reset of either domain alone.

What failed or was not checked
------------------------------

Both revisions fail ``check-handoff-model`` on ``s_axil_aclk`` and
``check-handoff-model-context`` on the same missing arc. Both stay in as
misses. Before the context check was taken as working, its judge was fed
bad figures by hand: a missing and a cut-off figure file, an unparsed
figure, no forwarded clock line, a model without the arc, a slack on one
side only, a relation that differs, a port on one side only, a bound set
below its difference or of the wrong sign, a listed difference that no
port shows, an unparsed list line and a missing list. Each gave a FAIL line
and exit 1. The model comparison's new corner column was fed a bound below
its difference at FF, an unknown corner, a removed line and a stale line,
with the same result. A router session given a missing context file or an
unknown mode exited 1 without figures.

The block sides leave the SDC's ``set_driving_cell`` out, as the models
were written. Timed as ``make check-handoff-sdc`` times the block, with the
drivers and ``scan_en`` held at 0, the base's AXI4-Lite inputs have 5.4 to
10.3 ps less setup slack and 5.5 to 8.4 ps more hold slack at SS, and its
outputs move by less than 2 ps. Not compared: loads other than the port
budgets' (but for the ``s_axil_aclk`` sweep at SS), the ``shift`` mode,
the context with a model that has the arc, and any timer but the router's
in the checks. By hand, OpenSTA 3.1 read the context file on the base's SS
model in the same wrapper and gave the router's relations and slacks on
the two paths tried (1,296.44 ps setup at ``s_axil_awvalid``, 552.29 ps
hold at ``s_axil_rvalid``). The new targets have not run in a release
run.

In passing, the latest arrival of ``arr_ready`` at SS in the base moved
from 590.8 ps (handoff-model-1) to 643.6 ps on this layout, and its setup
slack under the project's constraints at SS from 326.1 ps (the
``check-handoff-sdc`` session of release-3) to 272.2 ps. This run did not
look into it.

Afterwards
----------

The port buffer was then fed from the divider's output, ahead of the root
buffer of the ``clk_axi`` tree (commit a9cb1d4). The models written from
that layout have the arc again, and run handoff-model-3 repeated these
checks on them: both pass in both revisions, with the differences that
remain listed in ``tests/handoff/model_differences.txt`` and
``tests/handoff/context_differences.txt`` (``runs/aclk-port-1.rst``).

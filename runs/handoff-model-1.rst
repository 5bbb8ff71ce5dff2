Timing models against the routed top (handoff-model-1)
======================================================

Sign-off does not judge the top's Liberty against its layout, and the chip
will time the block through that Liberty alone. This run compares the SS
and FF models of both revisions with their routed tops, port by port, with
the new ``make check-handoff-model``, and shows the comparison failing on a
bad model with ``make check-handoff-model-fault``. The sources are commit
79b54e4 with the scripts of this change (``tests/handoff/``), and the
models and routed tops are those of the release-2 build.

Each corner takes four router sessions of four threads, one at a time: the
routed top with and without the SDC's ``-to`` exceptions, and a wrapper
whose only cell is the model, with and without the SDC's derates. The 16
sessions of both revisions took 27 s and 39 s in two runs (about 3 s and
0.4 GB a session), and the fault case 8 s and 11 s.

.. code-block:: text

   PASS model base: 257 ports, 462 figures compared, 152 above 5 ps, each within its listed bound
   PASS model rev2: 257 ports, 462 figures compared, 152 above 5 ps, each within its listed bound
   FAIL port gnt_ready setup: difference 30.00 ps, not listed
   PASS check-handoff-model-fault: the comparison failed on gnt_ready alone

Derates
-------

The first comparison read the model without derates. Every setup and hold
of the core clock then agreed within 0.1 ps, but every clock-to-output of the
core clock was about 5% early at SS and 5% late at FF (``arr_ready``
562.91 ps against the block's 590.76 ps at SS). The SS model was written again
from the same session with the derates at 1.0: the clock-to-output arcs
stayed as they were and every setup value moved (``arr_valid`` from 130.74
to 98.51 ps). The model's delay arcs and clock tree delays are therefore
written without the derates, and its checks with them. Its earliest ``clk``
insertion, 214.65 ps at SS, is exactly the block's without derates. The
wrapper now reads the SDC's derates as the chip would, and the report keeps
the reading without them, unjudged. With the derates every port of the core
clock and ``s_axil_aclk`` agrees within 0.7 ps.

The divided clock
-----------------

Every AXI4-Lite port, the scan chain on ``scan_in[26]`` and
``scan_out[26]``, the hold of ``scan_en`` and the latest ``clk`` insertion
still differed, by up to 332 ps. All of them end at or start from
``clk_axi`` registers. The base's SS model was written again from the same
session three ways: with ``clk_axi`` defined by ``-edges {1 3 5}`` (the
same file came out), with the ``s_axil_aclk`` clock and every port delay
removed, and with ``clk_axi`` defined at the inverter that feeds the clock
buffer.
The last two gave the same figures at every port but ``s_axil_aclk``, which
the last left without an arc. Neither the clock's definition nor the port
budgets are the cause. ``u_clock_divider.u_clock_buffer`` drives both the
``clk_axi`` tree and the ``s_axil_aclk`` pin, whose model has a load table
up to 184.32 fF. The routed top's ``clk_axi`` registers move with that
load. The routed top was timed again with ``set_load -min 0`` and
``set_load -max 184.32`` on ``s_axil_aclk``, and the differences fell as
the table shows.

.. list-table:: Largest difference at ``clk_axi`` ports in ps, model less block, with the block at 10 fF and at 0 / 184 fF on ``s_axil_aclk``
   :header-rows: 1

   * - Ports and checks
     - Base, 10 fF
     - Base, 0 / 184 fF
     - Second, 10 fF
     - Second, 0 / 184 fF
   * - AXI4-Lite and chain 26, SS (setup, latest output)
     - 329.72
     - 7.43
     - 332.11
     - 7.49
   * - AXI4-Lite and chain 26, FF (hold, earliest output)
     - 123.68
     - 3.06
     - 126.36
     - 3.13
   * - ``s_axil_aresetn`` and ``scan_en`` hold, FF
     - 94.86
     - 2.30
     - 108.85
     - 2.66
   * - latest ``clk`` insertion, SS, block without derates
     - 304.15
     - 6.96
     - 306.65
     - 7.01

The model thus takes the early clock of the ``clk_axi`` registers with
0 fF on ``s_axil_aclk`` and the late clock with 184 fF. Its checks are the
tighter ones, but its latest insertion (784.47 ps in the base) is far from
the block's (504.34 ps, a ``clk_axi`` register at 10 fF). The run also read the
latest ``clk_axi`` register at SS against that load: 504.3, 526.0, 576.9,
661.7 and 831.0 ps at 10, 20, 46, 92 and 184 fF in the base, and 521.5 to
850.8 ps in the second revision, so the 714 ps insertion limit holds at
92 fF and not at 184 fF.

``s_axil_aresetn``
------------------

The setup of ``s_axil_aresetn`` at SS differs by more than the divided
clock explains. The block's least slack with its exceptions is at
``axi_reset_stage_q`` on ``clk_axi``; without its ``-to`` exceptions it is
at ``u_axi_reset_sync.sync_stage1``, with the model's figure exactly.

.. list-table:: Setup of ``s_axil_aresetn`` at SS in ps
   :header-rows: 1

   * - Revision
     - Model
     - Block
     - Block without ``-to`` exceptions
   * - base
     - -223.99
     - -294.82
     - -223.99
   * - second
     - -227.45
     - -294.39
     - -227.45

The AXI4-Lite link at chip level
--------------------------------

The model relates every AXI4-Lite arc to ``clk``. The base's SS
wrapper was timed once more with ``s_axil_aclk`` generated on the model's pin and the
interface's 1,100 ps budgets against it: ``s_axil_awvalid`` missed setup by
337.8 ps and ``s_axil_rvalid`` by 635.0 ps, where the routed top under
its own constraints meets them with 852.6 and 862.6 ps. Each path is
checked against the next ``clk`` edge instead of the next ``clk_axi``
edge, and the integration notes say so. A multicycle relation for the chip
was tried once in the wrapper and left open, because its hold check did not
land on the edge that the block uses.

What failed or was not checked
------------------------------

Before the check was taken as working, its judge was fed bad figures by hand:
a missing port, an unparsed figure, a missing and a cut-off figure file, a
figure on one side only, a bound set below its difference and a listed
difference that no port shows. Each gave a FAIL line and exit 1. The first
version stopped with a Tcl error on the unparsed and the cut-off file,
without a report, and now reports them. The router session that failed on
a missing model exited 1.

The load sweep, the models written again and the chip-level probe were
sessions run by hand for this diagnosis, and are not part of the check. Not
compared: the TT models, hold at SS and setup at FF, input slews other than
0 and loads other than the port budgets', and the ``shift`` mode. The
listed bounds fit these two layouts. ``make signoff`` now runs both new
targets after the hand-off, but no release run has run them yet.

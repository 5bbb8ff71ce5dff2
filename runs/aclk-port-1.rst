A buffer of its own for the forwarded clock (aclk-port-1)
=========================================================

Up to release 1.1, ``s_axil_aclk`` sat on the root net of the ``clk_axi``
tree, driven by the divider's clock buffer ``u_clock_divider.u_clock_buffer``
together with the tree's leaf buffers. The north neighbour's load on the
pin therefore moved the clock of every ``clk_axi`` register, and the top's
timing model, which is written over the pin's whole load table, took that
clock with 0 fF early and 184 fF late. Run handoff-model-1 measured the
result: the model's latest ``clk`` insertion was 784.5 ps against the
block's 504.3 ps at SS, and the AXI4-Lite clock-to-output up to 332 ps
late. The integration notes then had to ask the chip to balance its clock
to the block's figures and to keep the neighbour's load under 92 fF for the
sake of the register file.

Change
------

The pin now has a ``BUFx4_ASAP7_75t_R`` of its own, ``aclk_port_buffer``,
placed 2 um inside the core beside the pin. It is inserted in the clock
tree stage after the tree is built (``flow/gsch_top/clock.tcl``), so
synthesis, placement and the tree are those of release 1.1, and the tree
builder cannot take the buffer for a sink. Its input is the divider's
output, the net ahead of the root buffer. ``s_axil_aclk`` is therefore
generated from ``clk`` by two in both modes' SDC, as ``clk_axi`` is, and
the top's sign-off configuration gives it ``clk_axi``'s period (sign-off
asks for the period of a generated clock whose period is not its
master's).

Two other arrangements were tried first.

* Inserted at placement, before the tree (not committed). The tree builder
  took the buffer for a sink and hung it on a leaf, so the pin arrived at
  567.4 ps at SS, about 95 ps later than before, and the AXI4-Lite output
  hold at FF fell from 77.4 to 18.8 ps. The new placement also left the
  second revision's global route with one gcell edge over its adjusted
  capacity at the engine's north pin band (GRT-9010, "all have free
  tracks"), which the flow does not route. Dropped.
* Inserted after the tree, fed from the tree's root net (commit 42ee062).
  Placement and tree were those of release 1.1, both tops routed cleanly,
  and the base's whole sign-off (signoff-top-9) was OPEN on the M4.W.3
  tool row alone, setup +26.6 ps and hold +11.0 ps. But the timing model
  written from it had no arc at all from ``clk`` to ``s_axil_aclk``, at
  SS, TT and FF, with or without the generated clock on the pin (run
  handoff-model-2). A chip cannot place the forwarded clock's edges from
  such a model.

With the buffer fed ahead of the root buffer (commit a9cb1d4) the model
has the ``rising_edge`` arc from ``clk`` again, indexed by the pin's load,
and its latest ``clk`` insertion is 472.4 ps at SS in the base. A probe
by hand on the 42ee062 database, with the buffer's input moved to the
divider's output and placement parasitics, had shown this before the
layout was rebuilt.

Result
------

Flow figures at the final stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release-3
     - Base, aclk-port-1
     - Second, release-3
     - Second, aclk-port-1
   * - setup slack at SS / FF (ps)
     - +18.1 / +234.0
     - +17.9 / +240.7
     - +36.5 / +237.9
     - +27.9 / +251.1
   * - hold slack at SS / FF (ps)
     - +29.5 / +11.7
     - +44.1 / +11.8
     - +39.1 / +10.7
     - +38.5 / +7.7
   * - ``clk_axi`` registers at SS, early to latest (ps)
     - 478.2 to 514.3
     - 470.2 to 505.9
     - 493.7 to 531.5
     - 487.0 to 525.2
   * - ``s_axil_aclk`` at its pin at SS, early to late (ps)
     - 413.0 to 472.1
     - 422.0 to 482.6
     - 424.9 to 488.6
     - 435.8 to 500.8
   * - cells
     - 7,825
     - 7,802
     - 8,188
     - 8,251

Both tops routed with no overflow and no router violation. The base
keeps release 1.1's placement and tree; its route-stage repair ended 23
cells lighter. The second revision's worst setup path moved from
``arr_valid`` to ``gnt_ready`` into ``u_grant_fifo.out_valid_q`` (+27.9 ps,
flow), and its worst hold at FF is now a scan hop inside the grant FIFO
(``u_grant_fifo.input_data_q[46]`` to ``input_data_q[44]``, +7.7 ps in the
flow and in flat timing). Neither path touches the forwarded clock; both
come from the route stage's repair on a new tree. The hold margin that the
flow aims for is 10 ps, and the ECO round runs only below half of it, so
this 7.7 ps was left as it is.

Own checks on these layouts, all passing: ``make check-clock`` and
``check-clock-rev2`` (table in the integration notes, Clocks),
``flat-timing`` (setup +47.4 ps at SS, hold +10.3 ps at FF, both modes) and
``flat-timing-rev2`` (+47.4 ps, +7.7 ps), ``checks`` and ``checks-rev2``,
both floorplan checks, ``check-handoff-sdc`` (13,520 figure pairs within
1 ps) and its fault case, the pin comparison's fault cases,
``check-handoff-model`` (1,386 figures a revision at SS, TT and FF, six
above 5 ps, each within its listed bound) and ``check-handoff-model-context``
with both fault cases (run handoff-model-3, below).

``make check-clock`` now also prints the pin's arrival of
``s_axil_aclk`` at each corner. The release-3 figures in the table above
come from that script run by hand on release-3's databases.

Load on the pin
---------------

Timed by hand at SS with the project's constraints and the load on
``s_axil_aclk`` set to 10, 46, 92 and 184.32 fF, the pin's latest arrival
is 482.6, 546.3, 626.2 and 786.2 ps in the base (500.8, 564.4, 644.3 and
804.3 ps in the second revision), and the capture edge at
``u_axil_regs.read_word_q[5]`` does not move (2,644.1 and 2,658.6 ps
required at every load). The pin meets the 714 ps insertion limit up to
92 fF, as before, but the register file no longer depends on it.

Timing models (handoff-model-3)
-------------------------------

``make handoff`` wrote the models again, and the comparison of
handoff-model-2 (SS, TT and FF, both figures of every port, and the
AXI4-Lite link in the chip context of ``constraints/gsch_top.model_context.tcl``)
was run on them. The tables are in the integration notes, Timing models.

.. code-block:: text

   PASS model base: 257 ports, 1386 figures compared at SS, TT, FF, 6 above 5 ps, each within its listed bound
   PASS model rev2: 257 ports, 1386 figures compared at SS, TT, FF, 6 above 5 ps, each within its listed bound
   PASS context base: 99 AXI4-Lite ports, 438 slacks compared at SS, TT, FF, 438 relations equal, 438 above 5 ps, each within its listed bound
   PASS context rev2: 99 AXI4-Lite ports, 438 slacks compared at SS, TT, FF, 438 relations equal, 438 above 5 ps, each within its listed bound

``s_axil_aclk`` leaves the model within 0.4 ps of the block at every
corner. What remains above 5 ps in the comparison is the ``clk`` latest
insertion (the model's clock tree delays carry no derate, -23.6 ps at SS)
and the setup of ``s_axil_aresetn`` (the dropped ``-to`` exceptions,
+48.6 ps at SS). The bounds in ``tests/handoff/model_differences.txt``
were set from these figures: +70, +55 and +40 ps and -27, -20 and -17 ps
at SS, TT and FF.

In the chip context every AXI4-Lite slack is 22 to 39 ps lower in the
model than in the block. The block removes the derate pessimism of the
clock path that the forwarded clock and the ``clk_axi`` registers share
(36.5 ps at SS on the hold of ``s_axil_araddr[2]``, read from the block's
own path report); the model holds the two clocks as separate arcs. These
differences are listed by corner in
``tests/handoff/context_differences.txt``. With the interface's 0 ps
minimum input delay, the model's AXI4-Lite input hold at FF is -13.5 ps
where the block has +9.1 ps. The integration notes say what the chip must
do about it.

What was not run
----------------

The whole sign-offs of both tops on these layouts are recorded in the run
table (signoff-top-11 and signoff-rev2-2). The slice and the engine are
unchanged and were not signed off again here; the release run does that.

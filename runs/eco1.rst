ECO 1: AXI4-Lite input hold of the 900 MHz tops (eco1-1)
=========================================================

The release 1.2 timing models of ``gsch_top`` and ``gsch_top-rev2`` missed
the AXI4-Lite inputs' hold in their chip context with the interface's
minimum input delay of 0: by up to 13.5 ps at FF and 3.0 ps at TT in the
base, and 13.3 ps and 2.1 ps in the second revision (handoff-model-3). The
routed tops met it with 9.1 ps at FF, but a model cannot credit the clock
path that ``clk_axi`` and the forwarded ``s_axil_aclk`` share, which costs
22.6 ps at FF. ECO 1 adds that margin on the released routed databases.
The specification derives it (AXI4-Lite input hold): 50 ps of hold at FF in
the block, with an ideal input edge as the model is written.

The run is ``make eco1`` on commit ddb3cb6, from the final databases of
release 1.2's sources (their DEFs equal release 1.2's, ``make
check-base-defs``). The hand-off and the checks ran on commits 5f6aad2 to
9057753, which changed only the checks and make files.

The ECO
-------

``flow/eco1.tcl`` reads a released top with the FF libraries alone, as
sign-off times one corner at a time, since with several corners loaded a
divided clock's latency can mix them. (On these paths a session with SS
and FF loaded read the same hold at FF, 12.7 ps on ``s_axil_wdata[6]``.)
The constraints are the functional SDC without ``set_driving_cell``, as
the model is written: the ports' driving cells give the inputs slower
edges and 3.6 ps more hold (12.7 against 9.1 ps on that input), which the
model does not keep. On top come 40 ps more hold required on every
AXI4-Lite input, and the target is the flow's hold margin of 10 ps. 39 capture pins fell short, from -30.9 to
-12.2 ps in the base:

.. code-block:: text

    ECO1: 39 capture pins below 10 ps
    ECO1: u_axil_regs.write_data_q[6]$_DFFE_PP_/D   -30.93 ->   12.91 ps  eco1_hold4149 HB4xp67_ASAP7_75t_R
    ECO1: u_axil_regs.read_held_q$_DFF_P_/D         -21.67 ->   10.30 ps  eco1_hold4183 HB3xp67_ASAP7_75t_R
    ECO1: u_axil_regs.wready_q$_DFF_P_/D            -12.24 ->   19.85 ps  eco1_hold4187 HB3xp67_ASAP7_75t_R

Each pin got the smallest hold buffer that met the target in an
incremental timing of its path, placed at the register's D pin: ``HB1``
and ``HB2`` never did, ``HB3`` did on 5 pins of the base (3 of the second
revision) and ``HB4``, about 44 ps at FF, on the rest. None needed a
second buffer. The capture registers are ``u_axil_regs``' address, data,
strobe and handshake registers and ``axi_reset_stage_q``, and every
AXI4-Lite input with a path has its worst path into one of them. They sit
in the register file at the north end of the centre column, and the
buffers lie among them, within x = 136 to 144 um and y = 177 to 186 um in
both revisions. ``runs/eco1-1-base.txt`` and ``runs/eco1-1-rev2.txt`` list each
pin with its buffer, the buffer's place and the pin's hold after routing.

Fillers within 8 um and two rows of each register were taken out, every
other cell was locked, and the legalizer placed the new cells. The nets
whose pins changed (39 split, 39 new) lost their wires, and the router
routed them from incremental global routes with 0 violations. The rows
were filled again. The ECO takes about 10 s a revision, and the final
stage (``flow/finish.tcl``, the base's) about 6 s.

Results
-------

.. list-table:: ECO 1, base and second revision, in ps
   :header-rows: 1

   * - Figure
     - Base, release 1.2
     - Base, ECO 1
     - Second revision, release 1.2
     - Second revision, ECO 1
   * - Least AXI4-Lite input hold at FF in the block, minimum input
       delay 0, ideal edge (eco1.rpt)
     - 9.07
     - 51.29
     - 9.42
     - 54.27
   * - Model hold in the chip context, least input, SS / TT / FF
       (context check)
     - 14.53 / -2.99 / -13.50
     - 99.29 / 54.69 / 28.73
     - 8.15 / -2.10 / -13.25
     - 94.13 / 55.56 / 31.60
   * - Model setup in the chip context, least input, SS
     - 732.71
     - 624.70
     - 728.51
     - 620.02
   * - Block setup of the AXI4-Lite inputs, least, SS
     - 771.24
     - 662.69
     - 767.17
     - 658.13
   * - Flow setup at SS, hold at FF (final stage)
     - 17.9, 11.8
     - 17.9, 11.8
     - 27.9, 7.7
     - 27.9, 7.7
   * - Flat timing, setup (func, SS), hold (FF)
     - 47.4, 10.3
     - 47.4, 10.3
     - 47.4, 7.7
     - 47.4, 7.7
   * - ``clk_axi`` insertion at SS, latest register
     - 505.9
     - 506.0
     - 525.2
     - 525.4
   * - Cells of the top, SLVT share
     - 7,802, 5.0%
     - 7,841, 5.0%
     - 8,251, 4.4%
     - 8,290, 4.4%

The release 1.2 figures of the top are release-5's, which release-6
repeated on the same DEFs. Every other flow and flat timing figure is
unchanged, because the new buffers sit on paths with over 600 ps of setup
slack and nothing else moved. ``clk_axi`` insertion rose by 0.1 to 0.2 ps,
from coupling of the new wires to the tree's leaf nets beside the
registers.

Checks on the ECO'd tops
------------------------

``make check-eco1-defs`` compared each final DEF with the released one::

    PASS compare_defs: only the ECO differs (39 ECO cells on 39 split nets, 0 other nets rewired)

The fillers that gave way (63 removed and 35 added in the base, 74 and 50 in
the second revision) all lie in their buffer's own row, less than 1 um from
it. Pins, supply grid, die, rows, every other cell and its place, every
connection and every other net's wiring are unchanged. The check's fault
case moves ``input81`` by one site, and the comparison fails on that cell
alone.

``make checks-eco1`` passed on both ECO'd tops: scan shift through all 27
chains (22,043 flops) on the ECO'd final netlists, the four-state reset,
and the SLVT share (5.0% and 4.4%). ``make check-clock-gsch_top-eco1`` and
``check-clock-gsch_top-rev2-eco1`` passed with the figures of release 1.2
(``clk`` 324.3 and 335.3 ps at SS, skew 59.5 and 69.0 ps; ``clk_axi``
506.0 and 525.4 ps). Flat timing passed in both modes at SS and FF.

The hand-off was built from the ECO'd tops (handoff-eco1-1). The pins of
the base's ECO top equal the released base's, and the second revision's
equal the base's (257 pins in DEF and LEF). ``make
check-handoff-model-context`` passed on both revisions with every floor met
at SS, TT and FF, and ``make check-handoff-model`` passed once
``s_axil_aresetn``'s setup was taken off the list of differences: the
buffer ahead of ``axi_reset_stage_q`` makes that register's path the worst
in the model and the block alike, so the model's setup now equals the
block's. The floor fault case, on the release 1.2 base model at SS, TT and
FF, failed on exactly the 39 inputs and corners whose hold it misses.

``make check-eco1-model`` compared the new models with the released ones
arc by arc. The AXI4-Lite inputs' hold and setup arcs moved by the
buffers' delay:

.. list-table:: Largest change of the AXI4-Lite inputs' arcs, ps
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - hold
     - -104.7
     - -69.9
     - -50.3
   * - setup
     - +115.9
     - +74.9
     - +52.7

Every other arc moved too, by a fraction of a picosecond at FF and up to
1.3 ps at SS (``scan_out[2]`` of the second revision, 0.66 ps in the base),
and some pins' capacitance by up to 0.04 fF. The DEF check shows that no
other net's wiring changed, so these come from the extraction: the new
wires couple to their neighbours. The first comparison, with every other
arc held to 0, failed on them, and on the cell's area (3.9 um2 more). The
bounds in ``tests/eco/model_bounds.txt`` now give each of these with its
cause. A model table that the writer gave another breakpoint (one load
axis of ``s_axil_wready``, 6 breakpoints before and 7 after) is read at the
released breakpoints within its bound.

Sign-off
--------

Both ECO levels were signed off whole with ``--record`` on commit 5fa2e61
(signoff-eco1-1 and signoff-rev2-eco1-1, ``runs/signoff-eco1-1.txt`` and
``runs/signoff-rev2-eco1-1.txt``), after the partitions' own whole runs on
the same GDS.

.. list-table:: Whole sign-off, ps unless given
   :header-rows: 1

   * - Figure
     - Base, release-6
     - ``gsch_top-eco1``
     - Second revision, release-6
     - ``gsch_top-rev2-eco1``
   * - setup, every mode and corner
     - +20.4
     - +20.4
     - +34.4
     - +34.4
   * - hold, every mode and corner
     - +11.3
     - +11.3
     - +10.3
     - +10.3
   * - static drop of the top, worst rail
     - 1.45%
     - 1.45%
     - 1.45%
     - 1.45%
   * - frozen: cells added, moved, removed; nets rerouted
     -
     - 39, 0, 0; 78
     -
     - 39, 0, 0; 78
   * - M4.W.3 markers (tool row)
     - 1,960
     - 1,960
     - 1,507
     - 1,507

Every check passed in both but ``drc``, whose M4.W.3 markers are those of
the released tops, all on memory supply pins
(``make check-blackbox-markers-eco1`` and ``-rev2-eco1`` pass). The base's
run is SIGNOFF OPEN on that tool row alone. The second revision's row was
added to ``signoff/pending`` while its run was going, after the command had
read the list, so that run reads SIGNOFF FAIL on ``drc`` alone with the
same 1,507 markers. The release run judges both with their rows in place.
The worst setup and hold paths are those of the released tops, since the
ECO moved nothing on them.

What failed or was not checked
------------------------------

* The first whole sign-off of ``gsch_top-eco1`` failed on ``frozen``,
  because its configuration listed fillers under ``except`` and the check
  ignores fillers. The entry was removed.
* That run also failed ``levels`` and ``record``: the partitions' GDS had
  been merged again in this checkout, with no run of their own on it, and
  ``runs/signoff.csv`` had no row for the new levels. Its power and drop
  were therefore without the partitions' power, and are not quoted.
* The sizing reads the model's pessimism from the context check, not from
  the model itself, and takes FF alone. TT and SS were judged only after
  the ECO, by the context check.
* The new cells' wires couple to their neighbours, which the DEF check
  cannot see; the model comparison bounds the effect on the model's arcs,
  and sign-off and flat timing judge it on the layout.

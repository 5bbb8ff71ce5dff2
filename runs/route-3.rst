Engine scan chain ends and a rebuild from empty (route-3, flat-3)
================================================================

Every level was rebuilt from an empty build folder on a new machine, then
the engine's chains were stitched again so that each ends on a flop that
reset decides. The rebuild showed one missing rule: the engine's floorplan
reads the slice's floorplan DEF, which had no rule of its own, so ``make
-j`` stopped at once. The DEF now depends on the slice's floorplan database
(commit d04ea7f), and ``make gds-gsch_top`` builds all three levels from
synthesis in 4 min 22 s.

Engine chain ends
-----------------

With the reset-held stitch (``rst_n`` low and ``rst_n_q`` held) at a
placement density of 0.65, the repaired global route overflowed by one
track on two gcell edges at (103.7, 98.3) um. The report names 19 nets
there, and the placement shows 162 cells in a 7 x 5 um window, most of them
the sorted list's AO32 and AO221 muxes with their scan flops. The same
cluster had moved the overflow to (94.6, 41) um in the earlier attempt, so
the cause is local density rather than the chain order. At a density of
0.60 the engine routes with no overflow after repair (one edge before it),
and its wire length grows from 264 to 280 mm.

.. list-table::
   :header-rows: 1

   * - Engine
     - route-2 order, 0.65
     - reset ends, 0.65
     - reset ends, 0.60 (route-3)
   * - Overflow after repair
     - 0
     - 2 edges
     - 0
   * - Setup at SS, routed
     - +25.2 ps
     - not routed
     - +30.6 ps
   * - Hold at FF, routed
     - +12 ps
     - not routed
     - +5.4 ps
   * - Scan outputs unknown after reset
     - 5
     - not built
     - 0

The engine's hold at FF is thinner than before (+7.2 ps in signoff-engine-5),
and flat timing finds its worst hold at +10.3 ps.

Four-state reset check
----------------------

On the new top, chain 26 (``clk_axi``) ends on ``u_axil_regs.read_held_q``,
and its output was unknown for seven cycles after ``rst_n`` was released at
power-up. Its flops take their reset from the AXI reset synchronizer, which
runs on ``clk_axi``, and ``clk_axi`` starts only when ``rst_n`` is released,
so the output becomes known a few ``clk_axi`` edges later, well before
``s_axil_aresetn`` is released. The check now judges the outputs of the
``clk_axi`` chains with the AXI outputs, once ``s_axil_aresetn`` is
released. It passes on the placed netlists with no unknown sample, and with
no chain named as an AXI chain it fails with the seven samples.

Top
---

The top's setup slack at SS fell from +22 to +10 ps after routing, on the
path from ``gnt_ready`` to ``u_grant_fifo.out_valid_q`` through eight hold
buffers. The top now holds 5,329 hold buffers (11,242 cells, 1,571 um2,
against 1,449 recorded). At the tree stage 2,385 endpoints sat below the
top's 30 ps hold margin, about 5 ps each on average (TNS -11,577 ps), with
the worst at a ``clk_axi`` scan input (-239 ps). The chains end mostly on scan
inputs: 871 SI pins in the grant FIFO, 870 in the arrival FIFO and 82 in
the register file, against 185 D pins in the same three. So most of the
buffers pad direct Q-to-SI hops of the shift paths up to the 30 ps margin,
which was meant for the top's input ports. A margin kept for the port paths alone
would save most of that area. It was left as it is in this run, and the
growth from route-2 (9,772 cells) was not traced further.

Flat timing and clocks
----------------------

``make -j 4 flat-timing`` on the route-3 databases (no partition view
changed since the top was laid out):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +43.7 ps
     - +37.3 ps
   * - func, FF
     - +266.0 ps
     - +10.3 ps
   * - shift, SS
     - +598.7 ps
     - +37.3 ps
   * - shift, FF
     - +818.3 ps
     - +10.3 ps

``make check-clock``: insertion on ``clk`` 324.9 ps at SS (limit 595) with
62.6 ps of skew, and on ``clk_axi`` 511.3 ps (limit 714) with 2.2 ps. The
scan shift of every chain, the SLVT share and the four-state check pass
(``make checks``).

Sign-off
--------

``gsch_slice`` passes (signoff-slice-8). The engine (signoff-engine-5)
failed only on its record, since the wire length moved by 6%, and was
recorded with ``--only routing,slack,power,size --record``. The top
(signoff-top-3) failed its record on power (34 mW against 207 mW), because
the slices had no run of their own in the new build folder when it ran and
their power was left out, and on cell area. It is open on the mutant bar
(24 of 30 under this run's draw), on M4.W.3 (1,996 markers, still drawn
without the memories' pins by sign-off 1.6d, and all on the memories'
supply pins by ``make check-blackbox-markers``) and on the levels check.

First placement of every level (place-1, place-2)
=================================================

The flow of commit d928c6b with the earlier 22 scan chains (place-1) and
with 27 (place-2), global placement with scan flops swapped in and chains
stitched, SS timing with placement parasitics, ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - place-1 WNS (ns)
     - place-2 WNS (ns)
     - Utilization
   * - gsch_slice
     - +0.086
     - (unchanged)
     - 0.632
   * - gsch_engine
     - +0.014
     - +0.013
     - 0.526
   * - gsch_top
     - -0.008
     - +0.135
     - 0.172 of the top's own area

Two findings changed the design.

The floorplan check failed on chain length. With four chains the engine's
7,304 flops made chains of 1,826, and the top's 1,919 ``clk`` flops sat on
one chain, against about 1,200. The engine now has eight chains and the top
two ``clk`` chains, so ``scan_in`` and ``scan_out`` grew from 22 to 27 bits.
The check passed on the engine and the top in place-2.

The top's only failing path in place-1 was ``rst_n`` to ``arr_ready``, a
combinational path from port to port (450 ps in, 450 ps out, 6 stages,
-8 ps). The arrival FIFO's ready register already samples ``rst_n``, so the
gate at the port was removed. ``arr_ready`` now falls one cycle into a
reset, which the interface specification states. In place-2 the worst
path of the top is ``gnt_ready`` into the grant FIFO's count at +0.135 ns.

Place-3 repeated the top on the same sources after the engine had been
placed again. Its only negative path is ``scan_en`` into ``u_slice2/scan_en``
at -0.015 ns. The flow leaves ``scan_en`` free so that shift paths get hold
repair, and the slice's timing model asks for its scan enable early because
it fans out to every scan flop inside. Sign-off holds ``scan_en`` at 0 in the
functional mode and times it at 10 ns in shift, so this path is not judged
there, but the top should buffer ``scan_en`` towards the south-west slice.
The worst functional path is ``gnt_ready`` into the grant FIFO at +0.135 ns.

All the worst paths are logic-dominated, with under 5% of wire. In the
engine they are the bank read-modify-write into the list decision (depth
22) and a list entry's total into the grant due flags (depth 24). The
clock tree and routing usually cost 30 to 60 ps, so the engine's margin is
being widened in the RTL before clock tree synthesis.

Not checked at this stage: hold, clock insertion, routing.

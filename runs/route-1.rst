First clock trees, routing and sign-off (route-1, signoff-slice-1 to 3, signoff-engine-1)
=========================================================================================

The flow of commit cdae09b took every level from placement through clock
tree synthesis, routing, an ECO round and GDS, with no router violation at
any level. The first whole sign-off of the slice then failed in a way that
the flow's own reports could not show.

::

    FAIL  equiv        fail macros: 8 of 874 macro inputs differ from the synthesised netlist: u_leaf.u_slots_low.u_macro/rclk, ...
    FAIL  gatesim      fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL ...
    FAIL  clocks       fail slew/func/TT: 68.508 ps (at most 60), gen_level[6]...gen_node[62].stored[11]/CLK; 79 of 3182 pins over

The flow detaches the register files' clock pins before the tree and hangs
them on the nearest leaf net afterwards. The nearest leaf was often one
behind a node's clock gate, so a register file only saw the clock edges of
that node, which equivalence and the gate-level runs both caught. A leaf is
now accepted only when it reaches the same root as the pin's old net
through buffers alone. The slew misses were on nodes whose clock gate
(ICGx1) drives 17 to 25 flops unbuffered; such gates are now ICGx2 or
ICGx3.

The second run (signoff-slice-2) passed equivalence and every gate-level
run, and showed two more misses: a static drop of 1.09% on VDD (limit 1%)
at the level-7 register file, and a clock slew of 67.8 ps at TT on the
flops that share a leaf with a register file, whose two clock pins load it
like some eighty flops. Each register file now hangs behind a BUFx6f of
its own, and the partition grid's M5 and M6 straps are twice as wide (0.216
and 0.576 um at a 5.4 um pitch).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - Skew SS (ps)
     - IR drop VDD
     - Verdict
   * - signoff-slice-1
     - +64
     - +11
     - 73
     - not reached
     - FAIL (equiv, rtl, gatesim, clocks, power, ir)
   * - signoff-slice-2
     - +64
     - +11
     - 73
     - 1.09%
     - FAIL (ir, clocks)
   * - signoff-slice-3
     - +61
     - +10
     - 15
     - under 1%
     - PASS

The first whole run of the engine (signoff-engine-1) failed on three
items. Its arrival port bits 47 to 45 are reserved and unread, which now
has an ``[[allow]]`` entry with that reason. Three input-port paths
(``root3_tag[3]`` into ``root_tags``) missed setup by up to 4.5 ps, where
the flow's own estimate had +13.2 ps, so the engine's repair now keeps
25 ps of setup in hand. The control mutants stayed at 12 of 20.

Not run in these records: the typical corner for setup, crosstalk, and the
top's whole sign-off.

Hold margin of the top (top-hold-1)
===================================

After route-3 the top held 5,329 hold buffers among its 11,242 cells
(1,571 um2). The flow repaired hold to 30 ps at every endpoint of the top,
because the top's core inputs lose about 21 ps of hold in flat timing,
where the mean clock arrival that their budgets count from takes in the
partitions' earlier sinks. Tracing each buffer chain to its end showed
that most of them padded direct Q-to-SI hops of the shift paths: 871 scan
inputs in the grant FIFO, 870 in the arrival FIFO and 82 in the register
file, against 185 data inputs in the same three.

The flow now keeps that extra margin at the core inputs alone. When it
reads the top's constraints it adds a minimum input delay of -21 ps,
against the same reference pin as the budget, on ``rst_n``, ``arr_valid``,
``arr_data``, ``gnt_ready``, ``scan_in`` and ``scan_en``, and the top
repairs hold to 10 ps like the partitions. Sign-off and flat timing read
the constraints unchanged (commit a66f48b).

.. list-table::
   :header-rows: 1

   * - Top, after routing
     - route-3
     - top-hold-1
   * - Cells (without taps and fill)
     - 11,242
     - 7,825
   * - Hold buffers
     - 5,329
     - 1,931
   * - Cell area
     - 1,571 um2
     - 1,299 um2
   * - Setup at SS
     - +9.9 ps
     - +18.1 ps
   * - Hold at FF, flow
     - +30.2 ps
     - +11.7 ps (with the input allowance)
   * - Flat timing, worst hold (func and shift, FF)
     - +10.3 ps, inside the engine
     - +10.3 ps, inside the engine
   * - Flat timing, worst setup (func, SS)
     - +43.7 ps
     - +47.4 ps

The slices and the engine were rebuilt with the same result as in route-3,
since the change reads only at the top. The clock check (insertion 325 ps,
skew 59.5 ps on ``clk`` at SS), the scan shift of every chain, the SLVT
share and the four-state reset check pass on the new top.

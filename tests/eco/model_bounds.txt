# Differences allowed between a released timing model of the top and the
# model rebuilt from the ECO 1 database of the same revision and corner, as
# tests/eco/compare_liberty.py finds them. Each line gives the ports'
# direction, a port pattern and a figure pattern (only * is special), the
# corner (SS, TT, FF or *), the bound and its cause. The figure is the
# timing_type of an arc, capacitance, max_transition or max_capacitance of
# a pin, or area of the cell, whose port is (cell). The bound is in ps (fF for a capacitance, um2 for the area) and holds for every value
# of every table of the arc, on either side of the released value. A table's
# breakpoints may move by no more than the bound, in their own unit, and the
# new table is then read at the released breakpoints. The first line that
# matches applies, and a figure that no line matches must be unchanged to
# within 0.0005 ps or fF.

# direction  port      figure         corner  bound  cause
input        s_axil_*  hold_*         FF      60     The ECO's hold buffers on the AXI4-Lite input paths lower the hold values by their delay (HB4xp67 about 44 ps at FF). Up to 51.2 ps is seen.
input        s_axil_*  hold_*         TT      85     The same buffers at TT. Up to 69.3 ps is seen.
input        s_axil_*  hold_*         SS      130    The same buffers at SS. Up to 106.3 ps is seen.
input        s_axil_*  setup_*        FF      60     The same buffers raise the setup values of these inputs by their delay. Up to 54.6 ps is seen.
input        s_axil_*  setup_*        TT      85     The same at TT. Up to 77.4 ps is seen.
input        s_axil_*  setup_*        SS      130    The same at SS. Up to 119.3 ps is seen.
*            (cell)    area           *       4.5    The cell's area grows by that of the ECO's 39 hold buffers, 3.820 um2 in the base and 3.893 um2 in the second revision.
output       s_axil_bvalid  capacitance    *       0.07   The port net's own wires are the same in both databases (check-eco1-defs), and the ECO's rerouted nets beside it add 0.054 fF of coupling in the base.
*            *         capacitance    *       0.05   The ECO's new wires couple to the port nets near the AXI4-Lite registers, which moves their extracted capacitance. Up to 0.034 fF is seen at the other ports.
*            *         *              *       2      The same coupling moves the extracted delay of neighbouring nets, among them clock and scan nets, by a fraction of a picosecond at FF and up to 0.63 ps at SS (scan_out[9] of the second revision). Every other arc of the model keeps within this bound.

Second revision's static drop: VDD 1.39% in the base, 1.44% in rev2
===================================================================

In release-2 the second revision's worst VDD drop read 10.05 mV (1.44%)
against the base's 9.73 mV (1.39%), while the worst VSS drop stayed at 10.1
mV (1.45%) in both. Both tops have the same partitions (the same GDS
digests), the same feed points and the same partition power (43.3 mW a
slice, 32.9 mW for the engine). The rise comes from the horizontal straps,
which moved 1.08 um north with the core's lower edge. It is not the grid
under the new south edge, and the second revision is left as it is.

Worst nodes
-----------

Read from ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the whole
sign-offs in release-2. The solver lumps each partition's current at one
node, which it reports on M1, and the four slices' nodes are the worst of
every run. The feed points are the M9 straps (13 for VDD, 14 for VSS, every
21.6 um), which are the same in both revisions. The nearest VDD strap to the
west slices' node (x = 37.3 um) runs at x = 27.9 um, 9.4 um away, and the
nearest to the east slices' node (x = 248.1 um) at x = 243.9 um.

.. list-table:: Drop at each slice's node, mV (release-2)
   :header-rows: 1

   * - Node
     - VDD base
     - VDD rev2
     - VSS base
     - VSS rev2
   * - u_slice0 (37.3, 145.5), north-west
     - 9.73
     - 10.05
     - 10.14
     - 9.90
   * - u_slice1 (248.1, 145.5), north-east
     - 8.11
     - 8.62
     - 9.95
     - 9.68
   * - u_slice2 (37.3, 60.2), south-west
     - 9.70
     - 9.55
     - 10.00
     - 10.15
   * - u_slice3 (248.1, 60.2), south-east
     - 8.22
     - 7.95
     - 9.81
     - 9.96

VDD got worse at the north slices and better at the south ones, and VSS the
other way round. The worst VDD node stays at u_slice0, 127 um above the new
south edge, and the worst VSS node moved from u_slice0 to u_slice2.

Cause
-----

The grid script lays every strap at an offset from the core's edge. The
second revision removes four rows under the new edge, so its core starts at
y = 19.98 um instead of 18.90 um. The vertical straps (M5, M7, M9) keep
their places, while every horizontal one (M6 every 5.4 um, M8 every 10.8 um)
sits 1.08 um further north, with the same number of straps of each net. The
slices' M6 supply pins are reached from the M8 straps through the vertical
M7 straps, so the M7 length between a slice's pins and the nearest M8 strap
of each net changed by up to 1.08 um, about 0.8 ohm on each M7 strap. That
length grew for the north slices' VDD pins and the south slices' VSS pins,
and shrank for the others.

A probe confirmed it. A separate checkout rebuilt both revisions from empty
with the second revision's M6 and M8 offsets set to put the straps back at
the base's absolute places (the partitions' GDS digests matched
release-2's), and ``signoff run signoff/gsch_top_rev2.toml --only ir`` was
run on it with release-2's partition reports in its build folder. The north
slices then read exactly the base's figures, and the south slices got worse,
because the lowest M8 strap of each net no longer fits above the raised core
edge and was dropped (14 VDD and 15 VSS straps in place of 15 and 16).

.. list-table:: Probe with the base's strap places, mV
   :header-rows: 1

   * - Node
     - VDD probe
     - VDD base
     - VSS probe
     - VSS base
   * - u_slice0
     - 9.74
     - 9.73
     - 10.14
     - 10.14
   * - u_slice1
     - 8.11
     - 8.11
     - 9.95
     - 9.95
   * - u_slice2
     - 10.45
     - 9.70
     - 10.37
     - 10.00
   * - u_slice3
     - 8.90
     - 8.22
     - 10.18
     - 9.81
   * - worst, %
     - 1.49
     - 1.39
     - 1.48
     - 1.45

Decision
--------

The grid of the second revision stays as built. Its worst figure, 1.45%
(VSS, 10.15 mV against the base's 10.14 mV), is the base's, so the base's
margin to the 2.0% limit is kept, and putting the straps back at the base's
places reads worse (1.49%). The probe's grid script was never committed. The
layout, the sign-off figures of the second revision and ``signoff/pending``
are unchanged by this trace.
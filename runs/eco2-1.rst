ECO 2: grid vias that are legal with the memories black-boxed (eco2-1)
=====================================================================

The three shipping tops were open on M4.W.3 alone. Every marker was the M4
part of a partition grid via from an M5 stripe to a memory's M4 supply pin,
0.216 x 0.096 um, whose 96 nm height is an even multiple of M4's 24 nm
width. At a partition the drawn memory pin merges with it, but inside a
partition's GDS at the top the memories have no layout, so the shape stands
alone. ECO 2 redraws that via on the released routed partitions of both
grades, and the tops are streamed again around the ECO'd partitions. This
was the fourth attempt at the rows, and the first that changes the project's own
shapes.

The via has two cuts
--------------------

The ECO's first design assumed one V4 cut and an M4 part of 0.216 x 0.072 um. The
released via (``via4_5_216_96_2_1_250_58``, from the rule
``M5_M4widePWR0p864``) has two cuts of 0.216 x 0.024 um, 34 nm apart, so
the cuts span 82 nm and a 72 nm M4 part cannot hold them. A probe ran the
kit's KLayout deck on a small GDS with one via of each candidate shape:

.. list-table:: The flow's KLayout deck on single vias
   :header-rows: 1

   * - M4 part (um)
     - Markers
   * - 0.216 x 0.096 (released)
     - M4.W.3
   * - 0.216 x 0.072 (first design)
     - V4.AUX.1 on both cuts (V4 must lie inside M4)
   * - 0.216 x 0.082
     - none
   * - 0.264 x 0.082
     - none

The deck's V4.M4.EN.1 did not flag 0.216 x 0.082, although M4 then
encloses the cuts by 0 nm on every side, while the rule's text asks for
11 nm on two opposite sides. ECO 2 uses 0.264 x 0.082 um: 24 nm beyond the
cuts to the west and east, which keeps M4's vertical edges on their 24 nm
grid (M4.AUX.1), and exactly the cuts' span in height, so the part stays
inside the 0.096 um pin. The cuts and the M5 part are unchanged.

The edit
--------

``flow/eco2.tcl`` finds the memories by their masters, takes the M4 shapes
of their supply pins in the die's frame, and lists the M4-M5 vias of VDD
and VSS whose M4 part lies wholly on a pin of its own net. A via that
overlaps a pin only in part, or a use of the grid via anywhere else, stops
the stage. Every use of the two-cut via lies on a memory pin, so the
stage redraws the via's own definition (bottom enclosure 24 nm in x and 0
in y) and checks that its cuts and M5 part are those of the released via.
Each placement keeps its name and place.

A first version created a via of another name and swapped each placement
for it. Sign-off's frozen check then failed on V4 and M5, since a renamed
via counts as a change on every layer it touches::

    FAIL  frozen       23 of 25 items passed, 56 s
            fail layer/M5: 2 changes: VDD (via4_5_264_82_2_1_250_58 new at 23.268 1.968), ...
            fail layer/V4: 2 changes: ...

With the definition redrawn in place the same check passed (25 of 25), and
the ECO'd DEF differs from the released one in the via's definition line
alone.

.. list-table:: Vias changed, counted by the stage and by ``check-eco2-target``
   :header-rows: 1

   * - Partition
     - Grid vias on memory supply pins
     - Changed
   * - ``gsch_slice``, ``gsch_slice_1ghz``
     - 602 (VDD 300, VSS 302)
     - 602
   * - ``gsch_engine``, ``gsch_engine_1ghz``
     - 2,628 (VDD 1,308, VSS 1,320)
     - 2,628

``make check-eco2-target`` reads the released and the ECO'd DEF, and the
memories' LEF, without the router. It fails unless everything outside the
via definitions is equal, the special nets' wiring is equal, only vias on
memory supply pins are redrawn, their cuts and M5 are kept, each new M4
part lies inside its pin and is not an even multiple of 24 nm tall, and the
count equals the released count. ``check-eco2-target-fault`` feeds it seven
bad DEFs (the released DEF itself, a redrawn rail via, a moved cell, a
moved via, a 96 nm M4 part, a part taller than the pin, moved cuts), and
each fails with its own finding.

The tops
--------

The ECO 2 tops are the ECO 1 tops of both revisions and the grade's top,
copied unchanged, with their GDS streamed again around the ECO'd
partitions. Sign-off refuses a ``[frozen]`` start that is the final layout
itself ("frozen.start is the final layout itself"), so the top
configurations have none, and ``check-eco2-top-defs`` holds their DEFs to
release 1.4's record byte for byte, with a fault case.

Sign-off's drc on the base's ECO 2 top alone, on the first GDS (same shapes
as the final one, with the renamed via), found no M4.W.3 marker in the 111
windows that it checks::

    PASS  drc          3 of 3 items passed, 650 s
            note: the deck ran on 111 of the die's 551 windows; --seed draws others
            note: 120905 markers lie in 15 rules that stock blocks break too, and are not judged

The same windows held 1,960 M4.W.3 markers on the ECO 1 top in release-8.
The other rules' counts are unchanged.

Views
-----

Against release 1.5's hand-off, the views that changed are the partitions'
DEFs and databases (the via definition), the tops' GDS (the partitions'
GDS inside), the partitions' SPEF in the last printed digit of a few
capacitances (2 to 4 values of a slice, 39 to 59 of an engine, release-9), the
engine's SS and FF Liberty in one pin capacitance (``root2_key[1]``,
10.176108 to 10.176107 fF at SS), and the SDCs' first line, which names
the database they came from. The netlists, the LEFs, the tops' Liberty and
SPEF, and every constraint line are equal.

Not done
--------

The deck ran on single vias and, in sign-off, on sampled windows of each
top (111 of 551 in the base and the grade, 99 of 493 in the second
revision). No drc ran under another seed. The whole sign-offs are in
release-9 and in the runs with ``--record`` that followed it. The via's
name still says 96, since it keeps its name.

Integration notes
=================

The grant scheduler is one hard block for ASAP7. It takes a report of every
inbound packet on the west edge, orders up to 4,092 messages by remaining
length and sends grant descriptors on the east edge, with AXI4-Lite
registers on the north edge. It contains four slices (``gsch_slice``) and an
engine (``gsch_engine``) as hardened partitions. Ports, formats and
registers are in the interface specification, and the design is in the
specification.

Three view sets ship in release 1.7. Each is built from a top of ECO 2,
which reads the partitions of ECO 2 (`ECO 2 in the shipping partitions`_).

.. list-table::
   :header-rows: 1

   * - View set
     - Built from
     - ``clk``
     - Die (um)
     - Built by
   * - base
     - ``gsch_top-eco2``
     - 1.111 ns
     - 285.66 x 187.20
     - ``make handoff``, into ``build/handoff/base``
   * - second revision
     - ``gsch_top-rev2-eco2``
     - 1.111 ns
     - 285.66 x 168.48
     - ``make handoff``, into ``build/handoff/rev2``
   * - 1.0 GHz grade
     - ``gsch_top_1ghz-eco2``
     - 1.000 ns
     - 285.66 x 187.20
     - ``make handoff-1ghz``, into ``build/1ghz/handoff/base``

The second revision is the base with a strip along the south edge given to
the packet buffer of the next stepping, and every west, east and north pin
where the base has it. It replaces the base in that stepping, so a chip
loads one revision or the other. The grade is the base's block closed at
1.0 GHz, with the base's die, pins and behaviour. A chip may load either
revision together with the grade (see `Names in the views`_).

Each 900 MHz top is laid out from the project's scripts with the register
file of release 1.7, and ECO 1 then adds 39 hold buffers (``HB3xp67`` and
``HB4xp67``) ahead of its AXI4-Lite capture registers, so that its timing
model meets those inputs' hold in a chip at every corner with a minimum
input delay of 0. Most of this page covers the two revisions. The grade's
differences are in `The 1.0 GHz speed grade`_, and what a chip that used
older views must change is in `Moving from earlier releases`_. Every figure
names the run that gave it. Where a section names none, the figures of the
tops come from axi-reset-1, the build of the release 1.7 tops, and those of
the partitions from the release run release-7, on commit 7b6ccaf.

Hand-off
--------

The hand-off builds the views of each set into its own folder from the
routed databases. None of them is committed, and each is rebuilt from the
committed sources.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - routed databases
     - the top and each partition (slice and engine), with their DEF
   * - GDS
     - the top merged with its partitions and the standard cells. The
       kit's memories have no layout, so they are empty cells in it.
   * - abstracts
     - LEF of the top, with pins and obstructions, and of each partition
   * - timing models
     - Liberty of the top and of each partition at SS, TT and FF. The top's
       are each written in a session of their own from an SDC without
       ``set_driving_cell``, so that the chip's own drivers set the input
       slews.
   * - netlists
     - Verilog of the top and each partition
   * - parasitics
     - SPEF of each level at each corner. ASAP7 has one set of extraction
       rules, so the corners' parasitics are the same.
   * - constraints
     - SDC of the ``func`` and ``shift`` modes of each level at SS, TT and
       FF, resolved on its routed database (see `Constraints`_)
   * - pin comparison
     - every signal and clock pin's layer, rectangle and side in the DEF
       and in the LEF, of the second revision and the grade against the
       base, and of the base's ECO 1 top against the base's top before
       ECO 1

The timing models are written from the functional constraints, with
``scan_en`` timed as an input as in the partitions' own models. A model
keeps no exception that ends at a register (the router warns that it drops
``-to`` exceptions). `Timing models`_ gives what that does to
``s_axil_aresetn`` and the other places where a model and the routed top
differ.

Names in the views
------------------

Every view of a set names its levels alike: the modules of the netlists,
the LEF macros, the Liberty cells, the GDS structures, the design names of
the SPEF and DEF, and ``current_design`` in each SDC. The Liberty library of
each level and corner has a name of its own.

.. list-table::
   :header-rows: 1

   * - View set
     - Top, partitions
     - Liberty libraries
   * - base, second revision
     - ``gsch_top``, ``gsch_slice``, ``gsch_engine``
     - ``LEVEL_CORNER``: ``gsch_top_ss``, ``gsch_slice_tt``,
       ``gsch_engine_ff`` and so on
   * - 1.0 GHz grade
     - ``gsch_top_1ghz``, ``gsch_slice_1ghz``, ``gsch_engine_1ghz``
     - ``LEVEL_1ghz_CORNER``: ``gsch_top_1ghz_ss``, ``gsch_slice_1ghz_tt``,
       ``gsch_engine_1ghz_ff`` and so on

The kit's standard cells and memories keep the kit's names in every set.
With these names a chip can load the base and the grade together, or the
second revision and the grade, in one netlist, one timing session and one
layout. The two revisions share every name while their tops differ, so
they are never loaded together.

``make check-handoff-names`` loads the base's and the grade's views into one
timer session at each corner, and both GDS into one layout. It fails on any
cell or structure that both sets define with different content. Cells that
both define alike, such as the kit's, pass. ``make
check-handoff-names-fault`` is its fault case. In axi-reset-1 the check
passed on the renamed views, with 254 GDS structures shared and equal (kit
cells, via cells and memories) and no other name shared, and the fault
case, on the grade's views with the base's names, failed on exactly the
three levels and their nine library names. The grade's views of releases
1.3 and 1.4 carry the base's names. Loaded beside the base's, the router
keeps both Liberty libraries of one name with only a warning, and takes a
shared cell's pins from the first and its delays from the last, so those
views must not be loaded together with any base views.

Constraints
-----------

The project's own constraints count every port budget from the mean clock
arrival at the block's registers, which the sign-off command's SDC helpers
measure while the file is read. The hand-off SDCs carry the same
constraints with those budgets already resolved, so they read in any SDC
reader without the helpers.

A resolved budget counts from one register, and which register lies
nearest the mean arrival depends on the corner. Sign-off times one corner
at a time, so the hand-off holds one SDC for every level, mode and corner,
named ``LEVEL.MODE.CORNER.sdc`` (for example ``gsch_top.func.ss.sdc``). A
file must be read at its own corner. Read at another corner, it gives the
same budgets against a register that sign-off would not have picked there,
and a port slack can move by tens of picoseconds (25.1 ps on ``arr_ready``
at the second revision's top, see handoff-sdc-1). There is no file without
a corner in its name.

For each level, mode and corner, ``make handoff`` runs
``flow/handoff_constraints.tcl`` in a router session on the level's routed
database, with the kit's libraries of that corner alone and the hand-off
SPEF of that corner. The session reads ``constraints/LEVEL.MODE.sdc`` with
the clock tree counted as built and every clock propagated, and with
``scan_en`` held by case analysis as in sign-off. It then writes the
constraints as the timer holds them. A port budget becomes a plain input or
output delay with a ``-reference_pin``, the clock pin of the register that
lies nearest the mean clock arrival at that corner. For example, the base
top's ``arr_valid`` gets a late input delay of 450 ps from
``stat_err_inactive_q[9]$_DFF_P_/CLK`` in ``gsch_top.func.ss.sdc``. Every
port of a level shares the one reference pin of its corner, which is the
same in both modes. The second revision's partitions are the base's
databases, so it hands over the base's partition SDCs.

.. list-table:: Reference pin of every port budget (all ``/CLK``), axi-reset-1
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - ``gsch_slice``, both revisions
     - ``gen_level[5].gen_flop.u_level.gen_node[28].stored[7]$_SDFF_PP1_``
     - ``gen_level[6].gen_flop.u_level.gen_node[38].stored[7]$_SDFF_PP1_``
     - ``gen_level[6].gen_flop.u_level.gen_node[13].stored[6]$_SDFF_PP1_``
   * - ``gsch_engine``, both revisions
     - ``g_slice[1].u_port.g_table[0].id_q[0]$_DFF_P_``
     - ``g_slice[1].u_port.g_table[25].id_q[2]$_DFF_P_``
     - ``u_list.x_remaining[1]$_DFF_P_``
   * - ``gsch_top``, base
     - ``stat_err_inactive_q[9]$_DFF_P_``
     - ``u_arrival_fifo.g_entry[5].entry_data_q[40]$_DFF_P_``
     - ``u_arrival_fifo.g_entry[7].entry_data_q[29]$_DFF_P_``
   * - ``gsch_top``, second revision
     - ``u_arrival_fifo.g_entry[7].entry_data_q[44]$_DFF_P_``
     - ``u_arrival_fifo.g_entry[10].entry_data_q[32]$_DFF_P_``
     - ``u_arrival_fifo.g_entry[4].entry_data_q[0]$_DFF_P_``

Besides the port delays, each file holds the clocks (at the top
``clk_axi`` on ``u_clock_divider.u_clock_buffer/Y`` and ``s_axil_aclk`` on
its port), their uncertainty, the case analysis on ``scan_en``, the
derates (5% on cells and nets, 10% on the memories' typical views), the
driving cell and load of every port, and at the top the bound on
``s_axil_aresetn`` into its synchronizer (``set_max_delay
-ignore_clock_latency`` with a hold false path). The reason of every
exception, generated clock, case analysis and derate is copied from the
project's constraints above its line. The first line names the script,
the database with its SHA-256 and the project's SDC, and the second the
corner and its SPEF.

The hand-off changes the writer's output in two places. It names the session's
library in ``set_driving_cell``, and the integrator's copy of the kit may
name its libraries otherwise, so that option is dropped and the cell is
found by name. The numbers are in ps and fF and the derates assume
on-chip variation analysis, which sign-off sets in its own session, so
``set_units`` and ``set_operating_conditions -analysis_type
on_chip_variation`` follow ``current_design``. The session fails where the
writer leaves out an exception of the project's file or where a written
exception has no reason.

Some things cannot be carried in the files:

* A budget is a number against a register of this layout. After any change
  of the clock tree the files must be written again, which ``make handoff``
  does.
* The corner is part of the file's name only. Nothing in the SDC stops a
  reader from timing ``gsch_top.func.ss.sdc`` at FF.
* Sign-off also turns on recovery, removal and clock gating checks in its
  timer. These are settings of the reading session, not SDC.
* Only the reasons come along as comments. The derivation of each budget is
  in this document and in the specification.

The figures also depend on the reader's timer. In handoff-sdc-1 an earlier
form of the base top's functional SDC, resolved at the three corners
together, was read in OpenSTA 3.1 on the hand-off netlist and SPEF at SS.
It differed from the router in three places, which no file can remove.
OpenSTA does not time ``s_axil_aclk`` as an output endpoint. It counts an
output budget from the reference pin's late clock arrival, where the router
takes the early arrival with the credit for the shared clock path, so the
77 outputs with a reference pin read 15 to 39 ps more setup slack. On the
path from ``s_axil_aresetn`` into the synchronizer it adds the 461 ps
latency of ``s_axil_aclk`` at its pin despite ``-ignore_clock_latency``,
which left 608 ps of slack where the router found 1,069 ps. The files of
one corner have not been read in OpenSTA.

Checking the constraints
^^^^^^^^^^^^^^^^^^^^^^^^

``make check-handoff-sdc`` times every level, mode and revision port by port
in router sessions on the hand-off database and SPEF, one corner a session.
At SS, TT and FF the hand-off SDC of that corner is read alone, without
the helpers, and every clock must come out propagated with no warning while
the file is read. The project's own constraints are read on the same
database at the same corner alone, as sign-off reads them. For every port,
and for the worst path of the whole level, the check compares the worst
setup slack at SS and TT and the worst hold slack at TT and FF.
``s_axil_aclk`` counts as an output endpoint. The check fails when a pair
differs by more than 1 ps, when a figure is missing or cannot be read, when
a session fails, when a session at one corner read another corner's file,
or when a hand-off SDC mentions ``sdc.tcl``, the helpers' procedures or a
``source`` command. The report is ``build/handoff/check/sdc.rpt``. ``make
check-handoff-sdc-fault`` runs the same comparison with a copy of the base
top's ``gsch_top.func.ss.sdc`` whose late input delay on ``arr_valid`` is
20 ps more (``tests/cases/handoff``) and passes only when the comparison
fails on that port alone. The line of the whole level may fail with it,
where that port then has the level's worst path and the same slack.

.. list-table:: Worst port slack in ps under the hand-off SDCs (axi-reset-1)
   :header-rows: 1

   * - Level, revision, mode
     - Setup at SS
     - Setup at TT
     - Hold at TT
     - Hold at FF
   * - ``gsch_slice``, both, ``func``
     - +58.1
     - +118.1
     - +33.0
     - +16.2
   * - ``gsch_slice``, both, ``shift``
     - +2,280.1
     - +2,340.1
     - +33.0
     - +16.2
   * - ``gsch_engine``, both, ``func``
     - +25.5
     - +104.5
     - +18.0
     - +7.3
   * - ``gsch_engine``, both, ``shift``
     - +2,247.5
     - +2,326.5
     - +18.0
     - +7.3
   * - ``gsch_top``, base, ``func``
     - +33.7
     - +174.2
     - +49.8
     - +30.7
   * - ``gsch_top``, base, ``shift``
     - +211.5
     - +336.2
     - +49.8
     - +30.7
   * - ``gsch_top``, second, ``func``
     - +28.8
     - +169.5
     - +46.2
     - +27.7
   * - ``gsch_top``, second, ``shift``
     - +214.5
     - +339.1
     - +46.2
     - +27.7

The project's constraints read at the same corner gave the same figures on
all 13,520 port and level pairs (12,960 of them with a timed path), to the
fourth decimal place. The
partitions' rows hold for both revisions, which read the same databases and
SDCs.

Outline
-------

Both revisions share one coordinate frame, the base's, and keep its
origin. The second revision moves only the die's south edge up by 18.72 um.
The ceded strip runs from y = 0 to 18.72 um over the whole width
(5,347.6 um2). The partitions keep their places, the lowest at
y = 22.848 um.

.. list-table:: Outline in the base's frame, in um (axi-reset-1)
   :header-rows: 1

   * - Quantity
     - Base
     - Second revision
   * - die box
     - 0 0 285.66 187.20
     - 0 18.72 285.66 187.20
   * - die size
     - 285.66 x 187.20, 53,475.6 um2, 1.526:1
     - 285.66 x 168.48, 48,128.0 um2, 1.696:1
   * - core box
     - 1.08 18.90 284.58 186.03
     - 1.08 19.98 284.58 186.03
   * - core above the south edge
     - 18.90 (the strip and 0.18)
     - 1.26

The die boxes are the DEF's DIEAREA and the core boxes its rows. In the
base the core already starts above the strip, so nothing of the block lies
in it. The second revision removes the 4 rows (and 35 tap cells) that were
less than 1.08 um above the new edge (floorplan log of axi-reset-1).
Neither ECO moves the die, rows or partitions.

Pins
----

Every one of the 257 signal pins is on the west, east or north edge, and
none on the south. Their coordinates are equal in both revisions, as a script
finds on the two routed DEFs. A coordinate is a pin's
centre in um in the base's frame, and "first" is the lowest y (west, east)
or x (north).
``clk`` is on M7 at x = 142.992 um, centred 0.035 um below the north edge
(y = 187.165 um), with ``s_axil_aclk`` next to it on M5 at x = 143.100 um.

.. Signal pin tables begin, generated by doc/pin_tables.tcl.

The tables and slot rules of this section are generated by
``doc/pin_tables.tcl`` from ``build/gsch_top-eco1/final/gsch_top.def`` and
``build/gsch_top-rev2-eco1/final/gsch_top.def``. The script writes them only when each of the
257 signal pins has the same layer, shape, place and
orientation in both files.

On the west edge, slot k (0 to 49) has its centre at
y = 100.624 + 0.192 floor(k / 2) + 0.140 (k mod 2) um,
on M6 for even k and on M4 for odd k.

.. list-table:: Pins on the west edge
   :header-rows: 1

   * - Pins
     - Slots
     - Layers
     - First y (um)
     - Last y (um)
     - Order
   * - ``arr_ready``
     - 0
     - M6
     - 100.624
     -
     -
   * - ``arr_data[47:0]``
     - 1 to 48
     - M4, M6
     - 100.764
     - 105.232
     - bit 0 first
   * - ``arr_valid``
     - 49
     - M4
     - 105.372
     -
     -

On the east edge, slot k (0 to 49) has its centre at
y = 100.624 + 0.192 floor(k / 2) + 0.140 (k mod 2) um,
on M6 for even k and on M4 for odd k.

.. list-table:: Pins on the east edge
   :header-rows: 1

   * - Pins
     - Slots
     - Layers
     - First y (um)
     - Last y (um)
     - Order
   * - ``gnt_ready``
     - 0
     - M6
     - 100.624
     -
     -
   * - ``gnt_data[47:0]``
     - 1 to 48
     - M4, M6
     - 100.764
     - 105.232
     - bit 0 first
   * - ``gnt_valid``
     - 49
     - M4
     - 105.372
     -
     -

On the north edge, slot k (0 to 157) has its centre at
x = 135.228 + 0.192 floor(k / 2) + 0.084 (k mod 2) um,
on M5 for even k and on M7 for odd k. One slot is left empty.

.. list-table:: Pins on the north edge
   :header-rows: 1

   * - Pins
     - Slots
     - Layers
     - First x (um)
     - Last x (um)
     - Order
   * - ``scan_in[26:0]``
     - 0 to 26
     - M5, M7
     - 135.228
     - 137.724
     - bit 26 first
   * - ``rst_n``
     - 27
     - M7
     - 137.808
     -
     -
   * - ``s_axil_awaddr[7:0]``
     - 29 to 35, 38
     - M5, M7
     - 138.000
     - 138.876
     - bit 7 first
   * - ``s_axil_awready``
     - 36
     - M5
     - 138.684
     -
     -
   * - ``s_axil_awvalid``
     - 37
     - M7
     - 138.768
     -
     -
   * - ``s_axil_wdata[31:0]``
     - 39 to 67, 69, 71, 75
     - M5, M7
     - 138.960
     - 142.416
     - bit 31 first
   * - ``s_axil_wstrb[3:0]``
     - 68, 70, 72, 76
     - M5
     - 141.756
     - 142.524
     - bit 3 first
   * - ``s_axil_wready``
     - 73
     - M7
     - 142.224
     -
     -
   * - ``s_axil_wvalid``
     - 74
     - M5
     - 142.332
     -
     -
   * - ``s_axil_bresp[1:0]``
     - 77, 80
     - M5, M7
     - 142.608
     - 142.908
     - bit 1 first
   * - ``s_axil_bready``
     - 78
     - M5
     - 142.716
     -
     -
   * - ``s_axil_bvalid``
     - 79
     - M7
     - 142.800
     -
     -
   * - ``clk``
     - 81
     - M7
     - 142.992
     -
     -
   * - ``s_axil_aclk``
     - 82
     - M5
     - 143.100
     -
     -
   * - ``s_axil_araddr[7:0]``
     - 83 to 89, 93
     - M5, M7
     - 143.184
     - 144.144
     - bit 7 first
   * - ``s_axil_aresetn``
     - 90
     - M5
     - 143.868
     -
     -
   * - ``s_axil_arready``
     - 91
     - M7
     - 143.952
     -
     -
   * - ``s_axil_arvalid``
     - 92
     - M5
     - 144.060
     -
     -
   * - ``s_axil_rdata[31:0]``
     - 94 to 124, 128
     - M5, M7
     - 144.252
     - 147.516
     - bit 31 first
   * - ``s_axil_rresp[1:0]``
     - 125, 129
     - M7
     - 147.216
     - 147.600
     - bit 1 first
   * - ``s_axil_rready``
     - 126
     - M5
     - 147.324
     -
     -
   * - ``s_axil_rvalid``
     - 127
     - M7
     - 147.408
     -
     -
   * - ``scan_en``
     - 130
     - M5
     - 147.708
     -
     -
   * - ``scan_out[26:0]``
     - 131 to 157
     - M5, M7
     - 147.792
     - 150.288
     - bit 26 first

.. list-table:: Signal pin shapes (width x height, um), each touching its edge
   :header-rows: 1

   * - Layer
     - Shape
   * - M4
     - 0.084 x 0.024
   * - M5
     - 0.024 x 0.084
   * - M6
     - 0.070 x 0.032
   * - M7
     - 0.032 x 0.070

.. Signal pin tables end.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (func / shift)
     - Sinks
   * - ``clk``
     - input pin, north
     - 1.111 / 10.0 ns
     - 21,954 registers in the top and the partitions
   * - ``clk_axi``
     - ``clk`` divided by two in the top
     - 2.222 / 20.0 ns
     - 92 registers of the register file
   * - ``s_axil_aclk``
     - ``clk_axi`` forwarded through its own buffer, north
     - 2.222 / 20.0 ns
     - the north neighbour

Insertion delay is measured from the ``clk`` pin to every sink, through the
partitions. The partitions' own arrivals come from their routed databases
and are added to the arrival at each partition's clock pin (``make
check-clock-gsch_top-eco1`` and ``check-clock-gsch_top-rev2-eco1``). The
limits are 595 ps on ``clk``, 714 ps on ``clk_axi`` and 100 ps of skew. All
of them hold in both revisions at both corners.

.. list-table:: Insertion delay and skew in ps (axi-reset-1)
   :header-rows: 1

   * - Figure
     - Limit
     - Base SS
     - Base FF
     - Second SS
     - Second FF
   * - ``clk`` insertion, latest sink
     - 595
     - 318.0
     - 206.5
     - 341.9
     - 215.2
   * - ``clk`` skew
     - 100
     - 54.4
     - 44.1
     - 75.2
     - 50.0
   * - ``clk_axi`` insertion, latest sink or pin
     - 714
     - 500.6
     - 301.2
     - 496.8
     - 298.4
   * - ``clk_axi`` skew
     - 100
     - 1.7
     - 1.8
     - 1.3
     - 1.5
   * - ``s_axil_aclk`` at its pin, early to late
     - 714
     - 417.0 to 477.5
     - 249.4 to 284.3
     - 412.6 to 474.0
     - 246.9 to 281.9

The clock check's insertion line gives the latest late arrival of each
clock at SS, while its skew line places every register midway between its
early and late arrival, as sign-off does. At ``u_axil_regs.window_q[6]``,
the latest ``clk_axi`` register in the base, the insertion line gives its
late arrival of 500.6 ps and the skew line places it at 467.2 ps, and both
figures stand as printed. In a probe session on the layout of release-8,
setting the timing derates to 1.0 narrowed the spread between early and
late at ``u_axil_regs.read_word_q[5]`` from 67.0 to 19.8 ps, so most of
the spread comes from the derates. That probe has not been repeated on the
present tops.

.. list-table:: Arrival of ``clk`` at the partitions' clock pins in ps, early to late (axi-reset-1)
   :header-rows: 1

   * - Partition
     - Base SS
     - Base FF
     - Second SS
     - Second FF
   * - ``u_engine``
     - 64.7 to 74.2
     - 42.0 to 47.8
     - 79.2 to 90.4
     - 50.2 to 56.8
   * - ``u_slice0``
     - 104.2 to 118.8
     - 68.4 to 77.6
     - 99.5 to 113.2
     - 65.5 to 74.2
   * - ``u_slice1``
     - 95.6 to 109.0
     - 64.0 to 72.5
     - 96.3 to 109.8
     - 64.6 to 73.2
   * - ``u_slice2``
     - 105.2 to 119.8
     - 69.2 to 78.5
     - 100.1 to 113.9
     - 66.1 to 74.8
   * - ``u_slice3``
     - 96.9 to 110.4
     - 65.1 to 73.8
     - 97.3 to 111.0
     - 65.6 to 74.3

``s_axil_aclk`` is ``clk_axi`` forwarded to the north pin. The north
neighbour clocks its side of the AXI4-Lite link with it, and the AXI4-Lite
ports are timed against it at the pin. A ``BUFx4_ASAP7_75t_R`` of its own
(``aclk_port_buffer``, placed beside the pin after the tree is built)
drives the pin from the divider's output, ahead of the root buffer of the
``clk_axi`` tree, so the load on the pin does not reach the tree. The SDC
generates it from ``clk`` by two, as ``clk_axi``. Its arrival at the pin
lies between the earliest and the latest ``clk_axi`` register, counts in
the ``clk_axi`` insertion limit, and is held within 714 ps of the ``clk``
edge that makes it by an output delay of the period less 714 ps against
``clk``. The pin's arrival against its load is given in `The load on
s_axil_aclk`_.

Port budgets
------------

A budget is the time that the outside takes, counted from the mean arrival
of the clock at the block's port registers. The minimum of every input and
output delay is 0 unless stated. Every input is driven by a
``BUFx2_ASAP7_75t_R`` and every output drives 10 fF unless stated. The
``func`` budgets of the arrival, grant and AXI4-Lite ports are the
specification's limits. The others are the block's own, in the common
sign-off configuration of the top and in the SDC of each mode.

.. list-table:: Port budgets in ps
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - ``func``
     - ``shift``
   * - ``arr_valid``, ``arr_data[47:0]`` (in)
     - west
     - ``clk``
     - 450
     - 450
   * - ``arr_ready`` (out)
     - west
     - ``clk``
     - 450
     - 450
   * - ``gnt_valid``, ``gnt_data[47:0]`` (out, 20 fF)
     - east
     - ``clk``
     - 610
     - 610
   * - ``gnt_ready`` (in)
     - east
     - ``clk``
     - 610
     - 610
   * - ``s_axil_*`` inputs, ``s_axil_aresetn`` included
     - north
     - ``s_axil_aclk`` at the pin
     - 1,100
     - 1,100
   * - ``s_axil_*`` outputs
     - north
     - ``s_axil_aclk`` at the pin
     - 1,100
     - 1,100
   * - ``rst_n`` (in)
     - north
     - ``clk``
     - 450
     - 450
   * - ``scan_in[26:0]`` (in), ``scan_out[26:0]`` (out)
     - north
     - ``clk``
     - 333
     - 4,000
   * - ``scan_en`` (in)
     - north
     - none
     - held at 0 (case analysis)
     - held at 1 (case analysis)
   * - ``s_axil_aclk`` (out)
     - north
     - ``clk``
     - 397 (1,111 less 714), at least 100
     - 9,286, at least 100

``s_axil_aresetn`` also enters the ``clk`` domain through a two-flop
synchronizer for the divider's reset. That path is bounded at 2,222 ps
(one ``clk_axi`` period) with no hold check.

Timing models
-------------

Each model has one clock pin, ``clk``. Every setup, hold and
clock-to-output arc is related to its rising edge, and its clock tree
delays cover every register that it clocks, through the divider and into
the partitions. ``s_axil_aclk`` is an output with an arc from ``clk``,
indexed by the pin's load. The router writes the delay arcs and the clock
tree delays without the SDC's 5% derates, and the setup and hold values
with them. The chip must therefore time the model with the same derates on
cell delays. Read without them, every clock-to-output of the core clock
comes out about 5% early at SS (29.7 ps on ``arr_ready``) and 5% late at FF
(16.4 ps), which is optimistic both ways. The models of the three corners
differ as the corners do (``arr_ready`` 629.2 ps late at SS, 316.5 ps early
at FF), so the corners are not mixed.

Comparison with the routed top
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make check-handoff-model`` compares the SS, TT and FF models of each
revision with its routed top, port by port, and writes
``build/handoff/REVISION/gsch_top.model.rpt``. Both sides are timed with
the constraints that the model was written from and with every port delay
at 0 against the edge of ``clk`` at its pin: once the routed top with its
extracted parasitics and the partitions' Liberty, and once a wrapper whose
only cell is the model. Every port gets both of its figures at every
corner.

.. list-table:: Figures of the comparison, in ps, at SS, TT and FF
   :header-rows: 1

   * - Ports
     - Late figure
     - Early figure
   * - inputs
     - setup: data path from the port, less the capture clock latency,
       plus the library setup
     - hold: capture clock latency plus the library hold, less the data
       path
   * - outputs
     - latest arrival after the ``clk`` edge
     - earliest arrival
   * - ``clk``
     - latest insertion over the registers that it clocks
     - earliest insertion

A difference is the model's figure less the block's. One above 5 ps fails
the check unless ``tests/handoff/model_differences.txt`` lists the port and
check, with the corner where the bound differs by corner, and a bound and a
cause. A figure that one side has and the other has not fails too, and so
does a listed difference that no port shows. ``make
check-handoff-model-fault`` runs the comparison at SS on the Liberty as
built and on a copy of the base's SS model whose ``gnt_ready`` setup asks
30 ps more, and passes only when the copy adds exactly one failure, on
``gnt_ready``.

.. list-table:: Largest difference per port group in ps, model less block, base (axi-reset-1)
   :header-rows: 1

   * - Group and figure
     - SS
     - TT
     - FF
   * - arrival, late
     - +0.27 (``arr_ready``)
     - +0.27 (``arr_ready``)
     - +0.09 (``arr_ready``)
   * - arrival, early
     - -0.18 (``arr_ready``)
     - -0.26 (``arr_ready``)
     - -0.21 (``arr_ready``)
   * - grant, late
     - +0.38 (``gnt_data[12]``)
     - +0.29 (``gnt_data[25]``)
     - +0.17 (``gnt_data[41]``)
   * - grant, early
     - -0.19 (``gnt_data[13]``)
     - -0.23 (``gnt_valid``)
     - -0.23 (``gnt_data[11]``)
   * - AXI4-Lite, late
     - +3.05 (``s_axil_awvalid`` setup)
     - +1.44 (``s_axil_arvalid`` setup)
     - +0.77 (``s_axil_awvalid`` setup)
   * - AXI4-Lite, early
     - -0.67 (``s_axil_bvalid``)
     - -0.42 (``s_axil_bvalid``)
     - -0.34 (``s_axil_bvalid``)
   * - reset, late and early
     - 0.00
     - 0.00
     - 0.00
   * - scan, late
     - +0.56 (``scan_out[6]``)
     - +0.59 (``scan_out[25]``)
     - +0.27 (``scan_out[17]``)
   * - scan, early
     - -0.47 (``scan_out[14]``)
     - -0.28 (``scan_out[18]``)
     - -0.22 (``scan_out[15]``)
   * - ``clk``, latest insertion
     - -23.37
     - -17.40
     - -14.13
   * - ``clk``, earliest insertion
     - +3.02
     - +2.37
     - +2.03

.. list-table:: Largest difference per port group in ps, model less block, second revision (axi-reset-1)
   :header-rows: 1

   * - Group and figure
     - SS
     - TT
     - FF
   * - arrival, late
     - +0.49 (``arr_ready``)
     - +0.40 (``arr_ready``)
     - +0.19 (``arr_ready``)
   * - arrival, early
     - -0.32 (``arr_ready``)
     - -0.13 (``arr_ready``)
     - -0.11 (``arr_ready``)
   * - grant, late
     - +0.35 (``gnt_data[4]``)
     - +0.27 (``gnt_data[11]``)
     - +0.15 (``gnt_data[38]``)
   * - grant, early
     - -0.43 (``gnt_data[3]``)
     - -0.23 (``gnt_data[16]``)
     - -0.24 (``gnt_data[10]``)
   * - AXI4-Lite, late
     - +3.07 (``s_axil_awvalid`` setup)
     - +1.43 (``s_axil_arvalid`` setup)
     - +0.77 (``s_axil_awvalid`` setup)
   * - AXI4-Lite, early
     - -0.59 (``s_axil_rdata[22]``)
     - -0.34 (``s_axil_rdata[24]``)
     - -0.31 (``s_axil_rdata[22]``)
   * - reset, late and early
     - 0.00
     - 0.00
     - 0.00
   * - scan, late
     - +0.52 (``scan_out[20]``)
     - +0.63 (``scan_out[11]``)
     - +0.27 (``scan_out[20]``)
   * - scan, early
     - -0.49 (``scan_out[25]``)
     - -0.27 (``scan_out[20]``)
     - -0.23 (``scan_out[25]``)
   * - ``clk``, latest insertion
     - -23.14
     - -17.22
     - -13.98
   * - ``clk``, earliest insertion
     - +4.64
     - +3.70
     - +3.20

Every arrival, grant, AXI4-Lite, reset and scan port (``scan_in[26]`` and
``scan_out[26]`` on ``clk_axi`` included), ``scan_en`` and ``s_axil_aclk``
itself agree within 5 ps at every corner. ``s_axil_aclk`` leaves the model
468.2 ps after the ``clk`` edge at SS against 467.8 ps in the block
(latest, base), and 405.8 ps against 405.8 ps earliest. One cause remains
above 5 ps, in 3 of the 1,386 figures of each revision.

The latest insertion of ``clk`` is 5% lower in the model, because its
clock tree delays are written without the derates. The latest sink is a
``clk_axi`` register of the top, whose whole clock path takes the late
derate in the block, and the model gives the block's figure divided by
1.05 (467.48 ps against 490.85 ps at SS in the base, 462.94 against
486.08 ps in the second revision). Balance the chip's clock to the block's
figures in `Clocks`_, not to the model's. The earliest sinks are in the
partitions, whose own tree delays carry no derate on either side, so the
earliest insertion differs by the top's trunk alone (2.0 to 4.6 ps).

The model drops the SDC's ``set_max_delay`` and ``set_false_path -hold``
to ``u_axi_reset_sync.sync_stage1*/D`` and times the first synchronizer
stage against the next ``clk`` edge. ``s_axil_aresetn`` also reaches the
register file, whose response valids and the flags that hold a write or
read in progress sample it on ``clk_axi``. In the ECO 1 tops, with or
without those exceptions, its worst setup path ends at one of these
registers behind its hold buffer (``u_axil_regs.read_held_q`` in the base,
``u_axil_regs.bvalid_q`` in the second revision) and its worst hold path at
``axi_reset_stage_q``, so the model gives the block's figures at every
corner.

.. list-table:: ``s_axil_aresetn`` in ps, model and block, base and second revision (axi-reset-1)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup
     - -69.53, -68.10
     - -88.80, -87.92
     - -94.59, -93.29
   * - hold
     - 287.04, 290.11
     - 226.95, 228.28
     - 196.77, 200.02

The load on s_axil_aclk
^^^^^^^^^^^^^^^^^^^^^^^

The port buffer keeps the north neighbour's load off the ``clk_axi``
registers. Timed by hand at SS with 10 to 184 fF on the pin, the capture
edge at ``u_axil_regs.read_word_q[5]`` did not move in either revision
(aclk-port-1, on the release 1.2 tops). The pin's own arrival grows with
the load, as the model's arc does, and it counts in the 714 ps insertion
limit of ``clk_axi``.

.. list-table:: Latest arrival of ``s_axil_aclk`` at its pin at SS against its load (aclk-port-1)
   :header-rows: 1

   * - Load (fF)
     - Base (ps)
     - Second revision (ps)
   * - 10 (the port budgets)
     - 482.6
     - 500.8
   * - 46
     - 546.3
     - 564.4
   * - 92
     - 626.2
     - 644.3
   * - 184
     - 786.2
     - 804.3

On those tops the pin met the 714 ps limit with 92 fF and missed it with
184 fF, so the north neighbour must keep its load at 92 fF or less. The
port budgets assume 10 fF. The sweep has not been repeated on the present
tops, whose clock trees were built again, so the 92 fF figure has not been
measured on them. At 10 fF their clock check reads 477.5 ps in the base and
474.0 ps in the second revision.

The AXI4-Lite link
^^^^^^^^^^^^^^^^^^

The model relates the AXI4-Lite ports to ``clk`` and cannot show that
their registers are clocked by ``clk_axi`` and take only every second
``clk`` edge. Timed on its own, each path of the link is checked against
the next ``clk`` edge, a whole ``clk`` period earlier than the ``clk_axi``
edge that the block uses. The chip gives the link its two-cycle relation
with ``constraints/gsch_top.model_context.tcl``. It holds one procedure,
which takes the model instance's hierarchical name and the chip's clock at
its ``clk`` pin, and returns the name of the forwarded clock that it
creates. For an instance ``u_nic/u_gsch`` clocked by the chip's
``clk_core``, the chip's timing session reads::

    source gsch_top.model_context.tcl
    set axi_clock [gsch_top_model_context u_nic/u_gsch clk_core]

The north neighbour's registers hang on the net of the instance's
``s_axil_aclk`` pin, so the forwarded clock reaches them through the
chip's own wiring. The procedure creates ``u_nic_u_gsch_s_axil_aclk`` on
that pin, generated from the instance's ``clk`` pin and divided by two,
and propagated. Paths into the AXI4-Lite inputs that the forwarded clock
launches get ``set_multicycle_path 2 -setup -end`` and ``1 -hold -end``,
and paths from the AXI4-Lite outputs that it captures get ``2 -setup
-start`` and ``1 -hold -start``. Setup thus moves to the second ``clk``
edge and hold stays at the launch edge, as inside the block.
``s_axil_aresetn`` is one of these inputs in the block's own constraints,
and its bound into the divider's reset synchronizer is one ``clk_axi``
period, the same two ``clk`` periods, so it takes the same relation and no
exception of its own. The scan ports and ``s_axil_aclk`` keep their
relation to ``clk``, and bits without an arc in the model (unused address,
data and strobe bits and the constant responses) are left out. The chip's
own clock uncertainty must also cover the forwarded clock.

The relation is a multicycle path between ``clk`` and its divided clock,
and it holds by construction: the AXI4-Lite registers are clocked by
``clk_axi``, which a divide-by-two register makes by toggling at every
rising edge of ``clk``. The four-state reset check (``make check-xreset``,
``make check-xreset-placed``) fails on any ``clk`` cycle in which
``s_axil_aclk`` does not change, from the eighth cycle after ``rst_n`` is
first released to the end of the run, through a reset of either domain
alone.

``make check-handoff-model-context`` times each revision at SS, TT and FF
twice: a wrapper around the model, with ``clk`` created at its port, the
procedure applied to the model's instance and the interface's budgets
(1,100 ps max and 0 min) against the forwarded clock, and the routed top
under its own constraints, as the comparison above reads them. For every
AXI4-Lite port it compares the worst setup and hold slack and the relation
of launch and capture edge on the worst path. A relation that differs, a
slack on one side only, a model without the arc from ``clk`` to
``s_axil_aclk`` or a slack difference above 5 ps that
``tests/handoff/context_differences.txt`` does not list fails the check.
So does any AXI4-Lite input whose model hold slack is below its floor of 0
at SS, TT or FF in ``tests/handoff/context_floors.txt``, whatever the listed
differences allow. The report is
``build/handoff/REVISION/gsch_top.context.rpt``.

Every relation is the block's (2,222 ps for setup, 0 for hold on all 73
ports with a path, at every corner, in both revisions). Every slack is
lower in the model, by the same amount on nearly every port.

.. list-table:: AXI4-Lite slack in ps, model with the context against block, base (axi-reset-1)
   :header-rows: 1

   * - Ports and check
     - SS
     - TT
     - FF
   * - inputs, setup: worst model, worst block, difference
     - 613.63, 647.39, -36.82 to -33.76
     - 775.73, 802.16, -27.87 to -26.43
     - 860.71, 882.90, -22.96 to -22.18
   * - inputs, hold
     - 97.62, 131.09, -33.48 to -33.47
     - 57.78, 83.83, -26.06 to -26.05
     - 29.33, 51.27, -21.95 to -21.94
   * - outputs, setup
     - 770.08, 803.82, -34.04 to -33.54
     - 869.53, 896.18, -26.84 to -26.33
     - 926.40, 948.43, -22.31 to -21.96
   * - outputs, hold
     - 70.32, 104.38, -34.44 to -34.06
     - 44.45, 71.06, -26.86 to -26.56
     - 29.33, 51.67, -22.53 to -22.30
   * - ``s_axil_aresetn`` setup
     - 688.36, 722.12, -33.76
     - 829.00, 855.43, -26.43
     - 901.47, 923.66, -22.19

The forwarded clock and the capturing or launching ``clk_axi`` register
share the clock path from the ``clk`` pin to the divider's output. The
block removes that path's derate pessimism from each of these checks. In
the model the two clocks are separate arcs, which a timer cannot credit, so
the model is pessimistic by that amount: 33 to 37 ps at SS, 26 to 28 ps at
TT and 22 to 23 ps at FF. The second revision gives the same picture
(-38.72 to -35.37 ps at SS). These are listed, with their bounds, in
``tests/handoff/context_differences.txt``.

The hold of the AXI4-Lite inputs is where this matters. The chip times
them against the model with the interface's minimum input delay of 0, and
every shipping model meets their hold at every corner. The specification
derives the margin (AXI4-Lite input hold). A chip needs no extra minimum
input delay on these inputs.

.. list-table:: Least AXI4-Lite input hold slack in ps with a minimum input delay of 0, model in its chip context (block in brackets), axi-reset-1
   :header-rows: 1

   * - View set
     - SS
     - TT
     - FF
   * - base
     - 97.62 (131.09)
     - 57.78 (83.83)
     - 29.33 (51.27)
   * - second revision
     - 99.54 (134.91)
     - 58.18 (85.47)
     - 30.31 (53.25)
   * - 1.0 GHz grade
     - 105.26 (140.25)
     - 58.17 (85.44)
     - 29.08 (52.06)

``make check-handoff-model-context-floor-fault`` runs the floors on the
base's top before ECO 1 and its model, which ``make handoff-released``
writes, at SS, TT and FF. It must fail on the floor of exactly the inputs
and corners whose model hold is negative there, and on nothing else. It
does, on 35 of them.

``make check-handoff-model-context-fault`` runs the same comparison on the
base with a copy of the context file from which
``tests/cases/handoff/context_no_multicycle.sed`` removes the four
multicycle paths. Against the comparison with the file as it is, every
failure that the copy adds must name an AXI4-Lite port, and every
AXI4-Lite port with a setup path must have its setup relation fail at
every corner (1,111 ps in the model against 2,222 ps in the block). It
does, on all 219 such figures.

What is not compared
^^^^^^^^^^^^^^^^^^^^

* Input slews other than 0. The models were written without
  ``set_driving_cell``, and both sides of the comparisons leave it out.
  Timed as ``make check-handoff-sdc`` times the block, with the SDC's
  drivers and ``scan_en`` held at 0, the AXI4-Lite inputs of an earlier
  layout (42ee062) had 5.4 to 10.3 ps less setup slack and 5.5 to 8.4 ps
  more hold slack at SS, and the outputs moved by less than 2 ps
  (handoff-model-2). This has not been measured on the present tops.
* Loads other than those of the port budgets, except the ``s_axil_aclk``
  sweep above, at SS alone and by hand.
* The ``shift`` mode, from which no model is written.
* Any timer but the router's in the checks. By hand, OpenSTA 3.1 read the
  context file on the base's SS model of the 42ee062 layout in the same
  wrapper and gave the router's relations and slacks on the two paths
  tried (handoff-model-2).
* The base's and the grade's views loaded together, until ``make
  check-handoff-names`` has run (see `Names in the views`_).

Power
-----

The block carries its own grid, with M1 and M2 rails, M5 and M6 straps in
the channels, M7 straps every 5.4 um, M8 every 10.8 um and M9 every
21.6 um. Signals use M1 to M7. The chip's grid joins the block only at its M9
straps, which are the supply pins. The top drops vias through M7 onto the
partitions' M6 supply pins, so no partition supply pin needs a chip-level
connection.

.. Supply pin table begins, generated by doc/pin_tables.tcl.

.. list-table:: Supply pins of both revisions, generated by ``doc/pin_tables.tcl`` from the same DEFs
   :header-rows: 1

   * - Revision
     - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres x (um)
     - Extent y (um)
   * - base
     - VDD
     - M9
     - 13
     - 1.600
     - 21.600
     - 6.280 to 265.480
     - 18.891 to 186.039
   * - base
     - VSS
     - M9
     - 14
     - 1.600
     - 21.600
     - 3.080 to 283.880
     - 18.891 to 186.039
   * - second
     - VDD
     - M9
     - 13
     - 1.600
     - 21.600
     - 6.280 to 265.480
     - 19.971 to 186.039
   * - second
     - VSS
     - M9
     - 14
     - 1.600
     - 21.600
     - 3.080 to 283.880
     - 19.971 to 186.039

.. Supply pin table ends.

The second revision's straps are 1.08 um shorter at their south ends, with
the same x positions. VSS and VDD straps alternate across the width,
each VDD strap 3.2 um east of a VSS strap. Sign-off holds the 13 VDD and 14
VSS strap shapes at the ideal supply, so any drop in the chip's grid up to
the straps comes on top of the block's figures.

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add. The top's grid takes 2%, from the M9 straps to
the partitions' M6 pins, and each partition 1% inside. The drops below are
those of the whole sign-off of each level in axi-reset-1.

.. list-table:: Static IR drop per rail, of 0.7 V (axi-reset-1)
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
   * - ``gsch_top-eco2``, base
     - 2%
     - 1.39%
     - 1.45%
   * - ``gsch_top-rev2-eco2``, second revision
     - 2%
     - 1.44%
     - 1.45%
   * - ``gsch_slice-eco2``
     - 1%
     - 0.75%
     - 0.70%
   * - ``gsch_engine-eco2``
     - 1%
     - 0.29%
     - 0.26%
   * - top and slice added, base
     - 3%
     - 2.14%
     - 2.15%
   * - top and slice added, second revision
     - 3%
     - 2.18%
     - 2.15%

The worst nodes of the top are at the slices' supply pins (``u_slice0`` at
x = 37.3 um in both revisions, and ``u_slice2`` for VSS in the second), so
the slice's own drop is the one that adds. The figures rest on 207.5 mW at
TT in the base and 207.4 mW in the second revision (power check of each
top's sign-off in axi-reset-1). Each slice counts with the 43.34 mW of its
own sign-off and the engine with its 32.86 mW, which leaves about 1.2 mW
for the top's own cells. The activity comes from the testbench's
sustained workload run, simulated without cell delays, so glitch power is
left out.

Second revision
---------------

Only the top changes. The base's placed top is put on the smaller die, the
rows and tap cells under the new edge are removed, the grid is rebuilt on
the new core, and the top is placed again and given a new clock tree and
routing. The netlist changes only by buffering, sizing and clock-tree
cells, and the four slices and the engine are the base's databases,
untouched, at the same places. The sign-off compares the second
revision's ports, logic, pins and pin order with the base's final DEF. In
release-6 that frozen check found no change on the earlier layout of the
tops. It has not been run on the present tops, where ``make check-pins``
finds every pin of the second revision where the base has it. ECO 1 then
adds the same kind of hold buffers to each revision's top (see `ECO 1 in
the shipping tops`_).

.. list-table:: Results of both revisions (axi-reset-1 unless named)
   :header-rows: 1

   * - Figure
     - Base
     - Second revision
   * - cells in the top, cell area
     - 7,844, 1,303.7 um2
     - 7,540, 1,268.2 um2
   * - setup at SS, hold at FF, routed top (flow)
     - +30.8, +11.5 ps
     - +27.2, +11.1 ps
   * - flat timing, setup at SS and hold at FF, both modes
     - +47.4, +10.3 ps
     - +47.4, +10.3 ps
   * - sign-off setup and hold of the ECO 2 top, worst over modes and
       corners
     - +38.0, +9.6 ps
     - +32.0, +10.2 ps
   * - SLVT share of the top's cells
     - 5.3%
     - 4.6%
   * - sign-off verdict, ECO 1 top of the earlier layout (release-8)
     - OPEN
     - OPEN
   * - sign-off verdict, ECO 2 top (axi-reset-1)
     - SIGNOFF PASS
     - SIGNOFF PASS

In release-8 the ECO 1 tops of the earlier layout were open on one listed
item alone, the M4.W.3 markers on the memories' supply pins (1,960 in the
base, 1,507 in the second revision, where the deck samples other windows).
With ECO 2 the partitions' grid vias no longer break the rule when the
memories have no layout, and drc passes at both revisions' ECO 2 tops
(`ECO 2 in the shipping partitions`_), on the 111 of 551 windows that
sign-off drew in the base and 99 of 493 in the second revision. In
axi-reset-1 the whole sign-off of each ECO 2 top passed every check that
applies, mutants included.

Both revisions' abstracts share the base's frame. The second revision's
database keeps the die's lower-left corner at (0, 18.72), and the router
writes an abstract with no ORIGIN and a SIZE from (0, 0) to the die's
upper-right corner, which would take in the ceded strip. The hand-off
therefore gives the second revision's abstract ``ORIGIN 0 -18.72`` and
``SIZE 285.66 BY 168.48``, with the pins and obstructions left in the
database's frame, as in the GDS. Placed at (X, Y) in the chip, that abstract
puts its lower-left corner at (X, Y) and every pin 18.72 um lower than the
base's abstract placed at the same point. To keep every pin where the base
put it, place the second revision at the base's placement point plus
(0, 18.72) um. The pin comparison in ``build/handoff/rev2/gsch_top.pins.rpt``
reads both abstracts and both routed DEFs in that frame and finds all 257
signal and clock pins with the same layer, rectangle and side (``make
check-pins``). ``make check-pins-fault`` shows it failing on a pin moved by
0.128 um, and ``make check-pins-frame-fault`` on an abstract whose frame it
can't establish.

ECO 1 in the shipping tops
--------------------------

Each 900 MHz top carries one hold buffer (``HB3xp67`` or ``HB4xp67``, RVT)
ahead of each of the 39 AXI4-Lite capture registers whose hold from an
input was short of the margin that the specification derives (AXI4-Lite
input hold), close to the register's D pin. ECO 1 adds them as a script on
the routed tops. The partitions, the pins, the clock trees and every other
cell keep their places, and only the 39 split nets and the 39 new nets are
routed again. The buffers lie in the register file at the north end of the
centre column, with their lower-left corners within x = 135.8 to 142.7 um
and y = 177.6 to 185.8 um in both revisions. The frozen design is
untouched, so ``make`` still rebuilds the tops as they are before ECO 1,
and ``make check-base-defs`` finds their final DEFs equal to release 1.7's
record. ``flow/eco1.tcl`` is the ECO's script and ``make eco1`` runs it on
both revisions.

.. list-table::
   :header-rows: 1

   * - Item
     - Base (``gsch_top-eco1``)
     - Second revision (``gsch_top-rev2-eco1``)
   * - starts from
     - ``build/gsch_top/final``
     - ``build/gsch_top-rev2/final``
   * - hold buffers added
     - 28 ``HB4xp67``, 11 ``HB3xp67``
     - 33 ``HB4xp67``, 6 ``HB3xp67``
   * - cells of the top
     - 7,844 (7,805 before)
     - 7,540 (7,501 before)
   * - sign-off configuration
     - ``signoff/gsch_top_eco1.toml``
     - ``signoff/gsch_top_rev2_eco1.toml``
   * - hand-off folder
     - ``build/handoff/base``
     - ``build/handoff/rev2``

``make check-eco1-defs`` compares each ECO'd final DEF with the one that
the ECO starts from and finds the 39 buffers on 39 split nets, the fillers
that gave way beside them, and no other change: no other cell, connection,
pin or supply shape, and no other net's wiring. ``make check-eco1-model``
compares the models with those of the tops before ECO 1, which ``make
handoff-released`` writes, arc by arc at SS, TT and FF. Only the AXI4-Lite
inputs' setup and hold arcs move by the buffers' delay (up to 54.6 ps at
FF, 77.4 ps at TT and 119.3 ps at SS). Coupling to the new wires moves
other arcs by a fraction of a picosecond at FF and at most 0.63 ps at SS
(``scan_out[9]`` of the second revision), and the pins' capacitance by at
most 0.034 fF, except ``s_axil_bvalid`` in the base at 0.054 fF, whose own
wires are unchanged. Every bound and its cause is in
``tests/eco/model_bounds.txt``. Both checks passed in both revisions.

ECO 2 in the shipping partitions
--------------------------------

The slice and engine of both grades ship with one change to their supply
grid. The M4-M5 via that joins each partition's M5 stripes to a memory's
M4 supply pins had an M4 part of 0.216 x 0.096 um, which breaks M4.W.3
(an M4 height may not be an even multiple of 24 nm) wherever the memory's
own pin is not drawn, as inside a partition's GDS at the top or in a chip
whose DRC takes the memories as black boxes. ECO 2 redrew that via's
definition on the released routed partitions: both V4 cuts and the M5 part
are kept, and the M4 part is 0.264 x 0.082 um, inside the 0.096 um pin. It
is the only change (eco2-1).

.. list-table::
   :header-rows: 1

   * - Item
     - Slice
     - Engine
   * - vias redrawn (each grade)
     - 602
     - 2,628
   * - starts from
     - ``build/gsch_slice/final``
     - ``build/gsch_engine/final``
   * - ECO'd views
     - ``build/gsch_slice/eco2``
     - ``build/gsch_engine/eco2``
   * - sign-off configuration
     - ``signoff/gsch_slice_eco2.toml`` (grade ``gsch_slice_1ghz_eco2``)
     - ``signoff/gsch_engine_eco2.toml`` (grade ``gsch_engine_1ghz_eco2``)

The shipping tops (``gsch_top-eco2``, ``gsch_top-rev2-eco2`` and
``gsch_top_1ghz-eco2``) are the ECO 1 tops and the grade's top
unchanged, streamed again around the ECO'd partitions, and both revisions
read the same slice and engine. ``make check-eco2-target`` finds in each
partition's DEF no other change than that via's definition line, and ``make
check-eco2-top-defs`` finds the tops' DEFs equal to release 1.7's record,
which holds the DEFs of the ECO 1 tops and of the grade's top. The
partitions' netlists and LEFs equal release 1.5's. Their extraction moves
a few capacitances in their last printed digit, and the engine's SS and FF
Liberty one pin capacitance by 0.000001 fF.

The 1.0 GHz speed grade
-----------------------

The grade ``gsch_top_1ghz`` is the same block for a chip whose core clock
runs at 1.0 GHz. It has the base revision's die (285.66 x 187.20 um), its
ports and its behaviour at them, and it takes the base's place in a chip
floorplan unchanged. Only what differs from the base is given here.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Grade
   * - ``clk`` period (func, shift)
     - 1.111, 10.0 ns
     - 1.000, 10.0 ns
   * - ``clk_axi`` and ``s_axil_aclk`` period
     - 2.222, 20.0 ns
     - 2.000, 20.0 ns
   * - ``s_axil_aresetn`` into the divider's synchronizer
     - at most 2,222 ps
     - at most 2,000 ps
   * - ``s_axil_aclk`` output delay against ``clk``, late
     - 397 ps
     - 286 ps
   * - ``clk`` insertion and skew at SS (axi-reset-1)
     - 318.0 ps, 54.4 ps
     - 343.9 ps, 66.9 ps
   * - ``clk_axi`` insertion at SS, ``s_axil_aclk`` at its pin
       (axi-reset-1)
     - 500.6 ps, 417.0 to 477.5 ps
     - 537.1 ps, 445.6 to 509.8 ps
   * - names in the views
     - ``gsch_top``, ``gsch_slice``, ``gsch_engine``
     - ``gsch_top_1ghz``, ``gsch_slice_1ghz``, ``gsch_engine_1ghz``
   * - constraints
     - ``constraints/gsch_top.MODE.sdc``
     - ``constraints/gsch_top_1ghz.MODE.sdc``
   * - hand-off folder (``make handoff``, ``make handoff-1ghz``)
     - ``build/handoff/base``
     - ``build/1ghz/handoff/base``

The neighbours' budgets are the same in picoseconds (450 ps on arrivals,
610 ps on grants, 1,100 ps each way on AXI4-Lite), so the chip's side of
every port keeps its timing. Inside, the grade's partitions keep 35% of the
period for their own ports where the base keeps a quarter, which the chip
does not see.

Every top pin of the grade is equal to the base's in layer, rectangle and
side, in the routed DEF and in the abstract (257 signal and clock pins in
the pin comparison of ``make handoff-1ghz``). The grade's views are compared
with the base's hand-off, which ``make handoff-base`` builds first.

The grade's timing models are written as the base's, one corner a session,
and compared with the routed grade top in the same way. Their differences
are listed apart from the base's. Two are above 5 ps. One is again the
latest ``clk`` insertion, 493.9 ps in the model against 518.6 ps in the
block at SS. The other is the setup of ``s_axil_aresetn``, for which the
model asks 71.2 ps more than the block at SS (55.4 ps at TT, 41.4 ps at
FF). The model has no ``set_max_delay`` to the divider's reset
synchronizer, so its worst path from that port is the synchronizer's first
stage against the next ``clk`` edge, as in the block without its
exceptions. With them the block's worst path goes to
``u_axil_regs.data_held_q``, which samples the pin. In the 900 MHz tops
the buffers of ECO 1 make a buffered path into the register file the worst
from this port in the model and the block alike, and the grade has no
ECO 1. On this port the model is the more demanding side, so a chip that
meets the model meets the block.

In the chip context, with the same ``gsch_top.model_context.tcl`` as the
base's, the model loses 23.0 to 36.4 ps of hold and up to 38.5 ps of setup
to the common clock path pessimism on every AXI4-Lite slack. On the setup
of ``s_axil_aresetn`` it loses 106.5 ps at SS, the 71.2 ps of the
synchronizer path included. The grade's layout keeps 40 ps more hold on
its AXI4-Lite inputs because of that pessimism, so the model meets their
hold at every corner with a minimum input delay of 0 (see the table in
`The AXI4-Lite link`_, least model slack 29.1 ps at FF on
``s_axil_wdata[5]``).

What rests on typical-only SRAM views
-------------------------------------

The kit's memory views (``fakeram_256x128``, ``fakeregfile_128x64`` and
``fakeregfile_64x64``) are typical only (0.7 V, 25 C). At SS and FF their
timing is the typical figure derated by 10%, and their power is what the
Liberty view and the specification's 2 mW per two-port macro and 4 mW per
``fakeram_256x128`` give (2.25 and 4.5 mW in the grade). Every figure that
contains a memory's timing or power is therefore an estimate. That covers
the partitions' slack and their Liberty models, the flat timing, the power
of 207.5 mW (231.0 mW in the grade, both in axi-reset-1) and every IR drop on
this page. The clock figures, the outline and the pin coordinates do not
depend on these views.

Reset order at power-up
-----------------------

Assert both ``rst_n`` and ``s_axil_aresetn``, release ``rst_n`` first, and
then release ``s_axil_aresetn``, keeping each low for at least the number
of clock edges given in the interface specification (Clocks and resets).
While both are asserted the divider is held and ``s_axil_aclk`` stops, so
the north neighbour must be able to assert ``s_axil_aresetn`` without that
clock running, and it must release it synchronously to ``s_axil_aclk``.
After ``rst_n`` is released the block clears its memories, with
``arr_ready`` low, before it takes arrivals. A reset of either domain alone
keeps ``s_axil_aclk`` running.

Scan
----

The block has 27 scan chains on ``scan_in`` and ``scan_out``, each within
one clock domain, with 22,043 scan flops in all and 3 flops left off the
chains (the divider and the two synchronizer flops), as the scan shift
check of each top reads them from the stitched netlists. The second
revision and the grade have the same chains. Every scan flop inverts, so a
chain with an odd number of flops returns its pattern inverted. The chain
on ``scan_in[26]`` is clocked by the divided clock and shifts on every
second ``clk`` cycle. Hold ``s_axil_aresetn`` high during shift, so that
the divider keeps running.

Moving from earlier releases
----------------------------

Release 1.7 changes the register file's reset. In it ``s_axil_aresetn``
itself clears ``bvalid``, ``rvalid`` and the flags that hold a write or
read in progress, so ``s_axil_bvalid`` and ``s_axil_rvalid`` are low from
the cycle after the first rising edge of ``s_axil_aclk`` that samples
``s_axil_aresetn`` low. A reset of one edge is enough, and a write or read
that the reset drops gets no response after it. The readies keep their
timing. The behaviour at the ports is in the interface specification
(Clocks and resets).

The new register file gives every top a new netlist, so the three tops
(both revisions and the grade) are laid out again from the same scripts,
and ECO 1 again adds 39 hold buffers to each 900 MHz revision. The views
that follow a top's layout are therefore new: its netlist, the timing
models at SS, TT and FF, the SPEF, the DEF, the GDS and the hand-off SDCs,
whose reference pins are in `Constraints`_. A chip takes all of them
together and must not mix them with the top views of an earlier release,
since each model times the cells and wires of its own layout. The pins
(`Pins`_), the die and the names of the levels, cells and libraries are
unchanged, so the chip's floorplan, netlist connections and scripts stand.
The partitions' views of both grades are those of release 1.6, unchanged.

Since release 1.4 the models of the 900 MHz tops meet the AXI4-Lite
inputs' hold at FF with a minimum input delay of 0. The release 1.2 and 1.3
models asked for at least 14 ps there, and a chip that added it can remove
it.

The grade's views of releases 1.3 and 1.4 carry the base's names
(``gsch_top``, libraries ``gsch_top_ss`` and so on), so they cannot be loaded
beside a revision's views. A chip that moves to the release 1.5 views
must change its references to the grade's top, its partitions and its
libraries to the names in `Names in the views`_. Nothing else changed: in
release-8 the grade's views before renaming equal release 1.4's byte for
byte.

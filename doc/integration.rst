Integration notes
=================

The grant scheduler is delivered as one hard block, ``gsch_top``, which
contains the four slices and the engine as hardened partitions. Its ports,
formats and registers are in the interface specification, and its design is
in the specification. These notes cover what chip integration needs to
place and connect it.

Hand-off
--------

Each revision, the base and the second, is handed over with the following.

.. list-table::
   :header-rows: 1

   * - Item
     - Contents
   * - routed databases
     - the top and each partition (engine and slice)
   * - GDS
     - the top merged with its partitions and macros
   * - abstract
     - LEF of the top, with pins and routing blockages
   * - timing models
     - Liberty of the top at the slow and fast corners
   * - constraints
     - SDC for the ``func`` and ``shift`` modes
   * - netlist and parasitics
     - Verilog netlist and SPEF of the top and each partition
   * - pin comparison
     - every pin's coordinates against the base revision

Outline and pins
----------------

The first outline is about 306 x 201 um in the base revision and about
306 x 181 um in the second, to be confirmed by the first floorplan run. The
abstract gives the exact figures.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``arr_valid``, ``arr_ready``, ``arr_data[47:0]``, near the middle
       of the height above the south strip
   * - east
     - ``gnt_valid``, ``gnt_ready``, ``gnt_data[47:0]``, at the same height
   * - north
     - ``clk`` at the centre, the AXI4-Lite port with ``s_axil_aclk`` and
       ``s_axil_aresetn``, ``rst_n``, ``scan_en``, ``scan_in[26:0]``,
       ``scan_out[26:0]``
   * - south
     - none

The south 10% of the base outline holds no partition, macro or pin. In the
second revision the packet buffer takes that strip. The die's south edge
moves up by the strip's height, the coordinate origin stays where it was,
and every west, east and north pin keeps its exact coordinates. The pin
comparison handed over with the second revision shows this pin by pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func / shift)
     - Insertion delay from the ``clk`` pin
   * - ``clk`` (input)
     - 1.111 / 10.0 ns
     - at most 595 ps to every sink, skew at most 100 ps
   * - ``s_axil_aclk`` (output)
     - 2.222 / 20.0 ns
     - at most 714 ps to the port and to every sink of the divided clock

``s_axil_aclk`` is ``clk`` divided by two inside the block and forwarded to
the north neighbour, which clocks its side of the AXI4-Lite link with it.
The external delays that the block's ports are timed with are given in the
specification (Budgets, Timing). The AXI4-Lite ports are timed against
``s_axil_aclk``.

Power
-----

The block carries its own grid on M8 and M9 and routes signals on M1 to M7.
The chip connects to the block's M9 straps. Inside, the top drops vias
through M7 onto the partitions' M6 supply pins, so no partition supply pin
needs a chip-level connection. The block's static IR-drop budget is 3% per
rail, counted from its M9 straps (2% in the top's grid, 1% inside each
partition). Any drop in the chip's grid above M9 comes on top of that.

Reset order at power-up
-----------------------

Assert both ``rst_n`` and ``s_axil_aresetn``, release ``rst_n`` first, and
then release ``s_axil_aresetn``, keeping each low for at least the counts of
clock edges given in the interface specification (Clocks and resets). While
both are asserted the divider is held and ``s_axil_aclk`` stops low, so the
north neighbour must be able to assert ``s_axil_aresetn`` without that
clock running. It must release it synchronously to ``s_axil_aclk``. After
the release of ``rst_n`` the block clears its memories, with ``arr_ready``
low, before it takes arrivals.

Scan
----

The block has 27 scan chains on ``scan_in`` and ``scan_out``, each within
one clock domain. Every scan flop inverts, so a chain with an odd number of
flops returns its pattern inverted. The chain on ``scan_in[26]`` is clocked
by the divided clock and shifts on every second ``clk`` cycle. Hold
``s_axil_aresetn`` high during shift, so that the divider keeps running.

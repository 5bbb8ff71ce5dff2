Interface of the grant scheduler
================================

The block takes arrival reports from the receive pipeline, keeps the
remaining and total length of up to 4,092 messages, and sends grant
descriptors for the messages with the least remaining length. Everything
that this page states can be seen at the ports of ``gsch_top`` and is what
the testbench checks. Behaviour inside the partitions is in the
specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Notes
   * - ``clk``
     - 1.111 ns
     - 10.0 ns
     - input, clocks the whole data path
   * - ``s_axil_aclk``
     - 2.222 ns
     - 20.0 ns
     - output, ``clk`` divided by two, clocks the AXI4-Lite port

The 1.0 GHz speed grade has the same ports and the same behaviour at them,
with ``clk`` at 1.000 ns and ``s_axil_aclk`` at 2.000 ns (10.0 and 20.0 ns
in ``shift``). Every other figure on this page counts cycles or edges, so
it holds for both.

All AXI4-Lite inputs are sampled, and all AXI4-Lite outputs change, on the
rising edge of ``s_axil_aclk`` as it leaves the block. The neighbour on the
north edge clocks its side of the link with this output.

Both resets are synchronous and active low. ``rst_n`` resets the core
(arrival and grant FIFOs, engine and slices). ``s_axil_aresetn`` resets the
register file. Both its assertion and its release must be synchronous to
``s_axil_aclk`` while that clock runs. The clock is stopped only while both
resets are asserted, and a change of ``s_axil_aresetn`` then takes effect at
the first edge after the clock starts again. The clock divider is held only while both are asserted, so
``s_axil_aclk`` keeps running through a reset of either domain alone.

Power-up order: assert both resets, release ``rst_n`` first, and hold
``s_axil_aresetn`` low for at least 8 rising edges of ``s_axil_aclk`` after
``rst_n`` has risen. ``rst_n`` must be held low for at least 8 cycles of
``clk``. A reset of ``s_axil_aresetn`` alone needs only one rising edge of
``s_axil_aclk`` that samples it low.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1

   * - Reset
     - Core domain
     - AXI4-Lite domain
   * - ``rst_n`` alone
     - All messages are forgotten. Both FIFOs are emptied and the counters
       read 0. Descriptors are still transferred at the first three rising
       edges of ``clk`` that sample ``rst_n`` low, ``gnt_valid`` is low
       after that, and the descriptors still waiting are dropped. After
       release the engine and the slices clear their memories while
       ``arr_ready`` stays low and ``STATUS.ready`` reads 0, up to the
       edge given below.
     - CONTROL and WINDOW keep their values. Register accesses continue.
   * - ``s_axil_aresetn`` alone
     - Messages, FIFOs and counters are kept. The engine sees CONTROL and
       WINDOW at their reset values within 8 cycles of ``clk`` after the
       first rising edge of ``s_axil_aclk`` that samples ``s_axil_aresetn``
       low, and grants follow them (see Grants).
     - CONTROL and WINDOW return to their reset values. ``bvalid`` and
       ``rvalid`` are low from the cycle after the first rising edge of
       ``s_axil_aclk`` that samples ``s_axil_aresetn`` low, and a
       transaction in progress is dropped without a response. ``awready``,
       ``wready`` and ``arready`` are low in every cycle after the second
       rising edge that samples ``s_axil_aresetn`` low, and high again
       after the second edge that samples it high, so the third such edge
       can take a transfer.

No port accepts a transfer while the logic behind it is in reset or in its
clearing sweep: ``arr_ready`` is low from the first clock edge at which
``rst_n`` is sampled low until the sweep has finished (an arrival taken in
the cycle in which ``rst_n`` is first asserted is forgotten by the reset),
and the AXI4-Lite ready outputs are low while the
register file is in reset. The first cycle in which ready is high again
accepts transfers as usual.

The end of the sweep is fixed in cycles of ``clk``. The rising
edges of ``clk`` are numbered from the first one at which ``rst_n`` is sampled high,
which is edge 0. ``arr_ready`` rises at edge 261 or 262, whichever is also
a rising edge of ``s_axil_aclk``, so the first arrival can be transferred at
edge 262 or 263. ``STATUS.ready`` rises at the same edge: a STATUS read whose
``rvalid`` rises at that edge or later returns 1, and one whose ``rvalid``
rises earlier returns 0. Both follow from the 256-word sweep of the length
banks, which ends after edge 258, and from the status copy, which loads only
at edges where ``s_axil_aclk`` falls.

During scan shift ``s_axil_aresetn`` must be held high, because the core
reset pipeline is on a scan chain and the divider would otherwise stop
whenever the shifted pattern asserts the core reset.

Ports of gsch_top
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous, active low
   * - ``arr_valid``, ``arr_ready``
     - in, out
     - 1, 1
     - arrival handshake; a transfer happens in a cycle where both are high
   * - ``arr_data``
     - in
     - 48
     - arrival word
   * - ``gnt_valid``, ``gnt_ready``
     - out, in
     - 1, 1
     - grant handshake
   * - ``gnt_data``
     - out
     - 48
     - grant descriptor
   * - ``s_axil_aclk``
     - out
     - 1
     - forwarded register clock
   * - ``s_axil_aresetn``
     - in
     - 1
     - register file reset, synchronous to ``s_axil_aclk``, active low
   * - ``s_axil_aw*``
     - 
     - 
     - ``awvalid`` in, ``awready`` out, ``awaddr[7:0]`` in
   * - ``s_axil_w*``
     - 
     - 
     - ``wvalid`` in, ``wready`` out, ``wdata[31:0]`` in, ``wstrb[3:0]`` in
   * - ``s_axil_b*``
     - 
     - 
     - ``bvalid`` out, ``bready`` in, ``bresp[1:0]`` out
   * - ``s_axil_ar*``
     - 
     - 
     - ``arvalid`` in, ``arready`` out, ``araddr[7:0]`` in
   * - ``s_axil_r*``
     - 
     - 
     - ``rvalid`` out, ``rready`` in, ``rdata[31:0]`` out, ``rresp[1:0]`` out
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 27, 27
     - scan chains (see the specification for their order)

Both handshakes follow the AXI rules: a sender that raises valid keeps it
and its data unchanged until the transfer, and ready may depend on nothing
that the sender drives in the same cycle. ``gnt_valid`` never falls without
a transfer.

Arrival word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - ``id``
     - message ID, 0 to 4,091 valid
   * - [27:12]
     - ``size``
     - payload bytes in this packet
   * - [43:28]
     - ``length``
     - message length in bytes, read only on a first packet
   * - [44]
     - ``first``
     - the first packet of the message
   * - [47:45]
     -
     - ignored

A message is active while its remaining length is above zero. A first
packet of an inactive message makes it active with a remaining length of
``length - size`` and a total of ``length``. A later packet of an active
message lowers its remaining length by ``size``. A message whose remaining
length reaches zero is complete and becomes inactive, so its ID can be used
again by a new first packet. A first packet with ``size`` equal to
``length`` (including both zero) completes at once and leaves no trace.
A later packet with ``size`` zero changes nothing.

Arrivals that break these rules are counted, and none stops the block.

.. list-table::
   :header-rows: 1

   * - Case
     - Counter
     - Effect
   * - ``id`` of 4,092 or more
     - ERR_ID
     - ignored
   * - later packet of an inactive message
     - ERR_INACTIVE
     - ignored
   * - first packet of an active message
     - ERR_ACTIVE
     - ignored, the message keeps its lengths
   * - ``size`` above the remaining length (or above ``length`` on a
       first packet)
     - ERR_OVERSIZE
     - the message completes (remaining length zero)

Every arrival accepted at the port, in error or not, is counted in
ARRIVALS. Arrivals take effect in the order of their transfers.

The block accepts one arrival every two cycles, sustained, for any mix of
IDs (every arrival to one ID included), while ``gnt_ready`` is high. Shorter
bursts of one arrival a cycle are absorbed by a 16-entry arrival FIFO and by
the engine's own input buffer. After at least 100 cycles without an arrival,
a burst of back-to-back arrivals is accepted for exactly 34 transfers in a
row when its first transfer is at an even edge (numbered from the core
reset as in Clocks and resets), and for exactly 35 when it is at an odd
edge. ``arr_ready`` is low in the next cycle. The count depends only on the
engine's two-cycle arrival slot, which starts from the core reset, and not
on the arrival data or on ``gnt_ready``.

Grant descriptor
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [11:0]
     - ``id``
     - message ID
   * - [27:12]
     - ``offset``
     - the sender may send the message's bytes below this offset
   * - [43:28]
     - ``remaining``
     - remaining length when the descriptor was made
   * - [46:44]
     - ``rank``
     - place of the message in the scheduler's order, 0 for the smallest
   * - [47]
     - ``last``
     - ``offset`` equals the total length

Grants
------

The engine keeps a list of up to 32 active messages, sorted by remaining
length, smallest first. The first ``degree`` places of the list (CONTROL,
1 to 8) are granted. The grant offset of a listed message is

    offset = min(total, total - remaining + window)

with ``window`` from the WINDOW register. Each listed message remembers the
last offset sent for it, which is zero when it enters the list. A message
in one of the first ``degree`` places whose total is known and whose offset
is above the last one sent is due. In every cycle in which the grant FIFO
has room, the due message in the first place sends one descriptor, and its
last-sent offset becomes the descriptor's offset. So several arrivals for
one message between two descriptors give one descriptor, and a change of
``degree`` or ``window``, from a register write or from a reset of the AXI
domain, takes effect without waiting for an arrival. Lowering the window or
the degree never takes a grant back.

A message can leave the list and come back later (see Order). It then
starts again from a last-sent offset of zero, so its next descriptor can
repeat an offset sent before, or carry a lower one. The transmit scheduler
keeps the highest offset that it has seen for each message. A message
never gets a descriptor with an offset of zero, and none after its
completion has been processed, but descriptors already on their way are
still delivered. With ``gnt_ready`` high, the last of them is transferred
within 59 cycles of the transfer of the arrival that completes the
message, and each cycle in which ``gnt_ready`` is low adds at most one
(specification, Descriptors after a completion). Nothing in a descriptor
tells two messages with one ID apart. So a first packet that reuses the ID
must not be transferred before that time, and the transmit scheduler must
not carry the old message's highest offset over to the new one.

The grant FIFO holds 16 descriptors and never drops one. While
``gnt_ready`` is low the engine keeps granting until fewer than 8 places are
free, and then merges further grants as above, so the FIFO holds between 9
and 16 descriptors once it has filled.

Order
-----

Remaining lengths decide the order, smallest first. Between messages of
equal remaining length the order is free.

Every active message is either in the list or in the slice that its ID
selects (``id[1:0]``). A message enters the list, by an arrival or by a
pull from its slice, only when its remaining length is no greater than a
lower bound of the smallest remaining length in every other slice (and, for
an arrival, in its own), and either the list
has room or the message is smaller than the last listed message, which
then goes back to its slice. This keeps every listed message no larger than
every message in a slice, apart from the short time in which a decrease
travels to a slice and climbs its heap (about 20 cycles). In particular a new large message
never enters a list that has room while a slice still holds smaller ones.

These rules give the following, which the testbench checks:

- Settled order. When no arrival has been accepted and no register
  written for 1,000 cycles, with ``gnt_ready`` high for at least the last
  100 of them, the list holds the ``min(32, active)`` messages of least
  remaining length, and each of the first ``degree`` whose offset is above
  zero has been sent a descriptor with its current offset, or a higher one
  if the window was lowered.
- Latency. An arrival that leaves its message strictly smaller than every
  other active message, in an otherwise idle block with ``gnt_ready`` high,
  gives that message a descriptor with rank 0 within 28 cycles of the
  arrival's transfer, if its offset rises.
- Refill. After a pull the list waits for the yielding slice to show its
  next root before it takes another message from any slice, so with no
  arrivals and distinct remaining lengths it takes one message every 18
  cycles. A run of the testbench whose arrivals follow the grants measures
  the rate. Averaged over that run it must be at most 18 cycles per
  message pulled.

Registers
---------

Registers are 32 bits wide at 4-byte aligned byte addresses. The two low
address bits are ignored. Write strobes select bytes. Bits outside the
fields read 0, and writes to them are ignored. Accesses to other addresses
read zero and ignore writes. Every response is OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x47534801
     - block identifier
   * - 0x04
     - CONTROL
     - RW
     - 0x1
     - [3:0] ``degree``; a write of 0 stores 1, and one above 8 stores 8
   * - 0x08
     - WINDOW
     - RW
     - 0x2000
     - [15:0] ``window`` in bytes
   * - 0x0C
     - STATUS
     - RO
     - 0x0
     - [0] ``ready``: the core is out of reset and its sweep has ended;
       [13:8] number of listed messages
   * - 0x10
     - ERR_ID
     - RO
     - 0x0
     - [15:0] count, saturating
   * - 0x14
     - ERR_INACTIVE
     - RO
     - 0x0
     - [15:0] count, saturating
   * - 0x18
     - ERR_ACTIVE
     - RO
     - 0x0
     - [15:0] count, saturating
   * - 0x1C
     - ERR_OVERSIZE
     - RO
     - 0x0
     - [15:0] count, saturating
   * - 0x20
     - ARRIVALS
     - RO
     - 0x0
     - [31:0] accepted arrivals, wrapping
   * - 0x24
     - GRANTS
     - RO
     - 0x0
     - [31:0] descriptors sent into the grant FIFO, wrapping

The counters and STATUS belong to the core and are reset by ``rst_n``;
CONTROL and WINDOW belong to the register file and are reset by
``s_axil_aresetn``. Status and counters are sampled a few cycles late, so a
read can miss the last few events.

The write address and write data channels are independent: the write takes
place once both have been accepted, and its response follows. The block
takes one write and one read at a time. A read and a write that are
accepted in the same cycle go in either order, so the read returns the old
or the new value. A change of CONTROL or WINDOW reaches the engine within
8 cycles of ``clk`` after the write response.

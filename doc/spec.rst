Specification of the grant scheduler
====================================

The grant scheduler decides which inbound messages of the receiver-driven
transport may send next. It keeps the remaining and total length of up to
4,092 messages, orders the active ones by remaining length, and sends grant
descriptors for the smallest one to eight of them. Arrival reports come in
from the receive pipeline on the west edge, descriptors leave for the
transmit scheduler on the east edge, and software reaches the registers over
AXI4-Lite on the north edge. What is seen at the ports and registers is
fixed by the interface specification. This page describes how the block
produces it and how it is built. The kit is ASAP7 and the core clock runs at
900 MHz (period 1.111 ns).

The design
----------

The block has three levels. The slice and the engine are hardened
partitions, and the top integrates them.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Cells after synthesis
     - Macros
   * - ``gsch_slice``
     - ``u_slice0`` to ``u_slice3``
     - a heap of 1,023 messages, held as a tournament
     - 6,456 each
     - 5 fakeregfile_128x64, 1 fakeregfile_64x64
   * - ``gsch_engine``
     - ``u_engine``
     - length banks, sorted list of 32 messages, grant selection
     - 31,619
     - 4 fakeram_256x128
   * - ``gsch_top``
     -
     - arrival and grant FIFOs, register file, clock divider, reset
       pipelines
     - 3,833
     - none

That is 61,276 standard cells and 28 macros, with ``FLOP_LEVELS`` at 7.
The counts are those of the synthesized netlists in signoff-slice-9,
signoff-engine-7 and axi-reset-1 (top), without macros and partitions (the
synthesis report counts the macros too, 6,462 in a slice and 31,623 in the
engine). The requirements estimated 24,000 cells a slice, 20,000 in the
engine and 10,000 in the top, about 126,000 in all. That estimate was off.
The slice came out at about a quarter of it and the engine at 1.6 times.
Nothing was cut and no logic was added to bring either nearer. The
floorplan is sized from the measured counts (see `Area and outline`_).

Every SRAM is reached through a wrapper module (``gsch_ram256x128``,
``gsch_rf128x64``, ``gsch_rf64x64``), every clock gate through
``gsch_clock_gate`` and every synchronizer through ``gsch_sync``.

An arrival word enters the top's arrival FIFO, crosses to the engine and
takes one two-cycle slot there. In its slot the engine reads the message's
remaining length from the length banks (and its total, for a later packet),
writes back the new remaining length and decides where the message belongs.
Every active message lives in one of two places: the engine's sorted list of
32, or the slice that its ID selects. The engine is the only writer of the
slices. It sends each slice ``SET`` operations that place a key at a
message's slot, and each slice reports its smallest key, the root, back to
the engine. When the list has room, or a root is smaller than the last
listed message, the engine pulls that root into the list. The first
``degree`` places of the list are granted, and their descriptors go through
the grant FIFO to the east port.

Every partition port is registered on both sides, with a flop at the
sender's output and another at the receiver's input, so a signal takes two
cycles to cross a boundary. The operation and root buses between the engine
and the slices have no other stage.

Message IDs and slices
----------------------

Message IDs are 12 bits wide, and IDs 0 to 4,091 are valid. Lengths and
payload sizes are 16-bit byte counts. The ID bits are used as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Use
   * - ``id[1:0]``
     - slice that holds the message when it is not listed
   * - ``id[11:2]``
     - local ID inside that slice (0 to 1,022)
   * - ``id[3]``
     - length bank pair (banks 0 and 2, or banks 1 and 3)
   * - ``id[11:4]``
     - word in the bank
   * - ``id[2:0]``
     - 16-bit lane in the word

Local ID 1,023 would belong to IDs 4,092 to 4,095, which are rejected at the
engine (ERR_ID), so it names no message. For example, ID 0x2B7 lives
in slice 3 at local ID 173 when it is not listed. Its remaining length is
lane 7 of word 0x2B in bank 0, and its total is in the same place in bank 2.

Arrivals and the length banks
-----------------------------

The engine holds the remaining length of every message in banks 0 and 1,
and the total length in banks 2 and 3. Each bank is a fakeram_256x128 with
256 words of eight 16-bit lanes, so a pair of banks covers all 4,096 IDs.
A remaining length of zero means that the message is not active.

.. list-table::
   :header-rows: 1

   * - Bank
     - Holds
     - IDs
   * - 0
     - remaining length
     - ``id[3]`` = 0
   * - 1
     - remaining length
     - ``id[3]`` = 1
   * - 2
     - total length
     - ``id[3]`` = 0
   * - 3
     - total length
     - ``id[3]`` = 1

The arrival slot
~~~~~~~~~~~~~~~~

The engine takes one arrival in every two-cycle slot, which is line rate at
112-byte packets. In the first cycle of the slot it reads the remaining
word of the arrival's ID, and for a later packet it also reads the total
word in the same cycle. In the second cycle it computes the new remaining
length and writes the whole word back. The banks have no write mask, so
every update is a read-modify-write of 128 bits. Because each arrival
finishes its own write before the next slot reads, any mix of IDs fits,
including every arrival to one ID, and the remaining banks need no
forwarding.

The new remaining length follows the rules of the interface specification,
checked in this order:

#. An ID of 4,092 or more is counted in ERR_ID and ignored.
#. A first packet of an active message is counted in ERR_ACTIVE and
   ignored. Otherwise the new remaining length is ``length - size``, or 0
   with ERR_OVERSIZE when ``size`` is larger. A result of 0 changes nothing
   else, so no total is written and no slice is touched. Any other result
   writes the remaining length and the total.
#. A later packet of an inactive message is counted in ERR_INACTIVE and
   ignored. Otherwise the new remaining length is ``remaining - size``, or
   0 with ERR_OVERSIZE when ``size`` is larger.

An accepted arrival then goes to the list decision below.

The total banks and their write buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The total banks see three kinds of access. A later packet reads its total
in the first cycle of its slot. A first packet writes its total, which is
a read-modify-write and so takes two bank cycles. A message pulled from a
slice enters the list with its total pending, and the engine reads that
total in a free cycle of its total bank.

Pending-total reads come before first-packet writes, so that a pulled
message can be granted within a slot or two. A first-packet write that
loses its cycles to such a read waits in the write buffer of its total
bank. Each of the two total banks has a write buffer of four words, and
writes to a word that is already waiting are merged into its entry. Every
read of a total bank looks at the buffer and takes the buffered word instead
of the bank's for a word that has a write waiting, so a later packet or a
pull always sees the newest total. A buffered word is written back in the
bank's free cycles. Pending-total reads wait in a queue of two per total
bank.

Only pulls can delay a first-packet write, one write each. So a pull is
started only when the buffer of its total bank has room for the write that
it may delay. In numbers, the buffered words plus the pulls on that bank
whose total read has not yet happened must be at most one, which also leaves
room for one arrival already in flight. This keeps the buffer from
overflowing under any mix of IDs, and arrivals do not stall. The cost falls
on the refill rate. Under a long run of first packets to one total bank the
bank has few free cycles, and pulls that need that bank wait for them. The
order rules still hold, since a message that cannot be pulled stays in its
slice.

The clearing sweep
~~~~~~~~~~~~~~~~~~

After reset the engine writes zero into every word of all four banks, which
takes 256 cycles. The slices clear their own storage at the same time (see
`The slice`_). The engine raises ``stat_ready`` once its own sweep has ended
and it has seen ``root_ready`` from all four slices, and it takes no
arrival before that (``arr_ready`` stays low).

The list and message ownership
------------------------------

The engine keeps up to 32 active messages in a list sorted by remaining
length, smallest first. Equal remaining lengths may stand in either order,
and a new entry may go after its equals. The list makes one insert, update
or remove per cycle. Arrivals use the second cycle of their slot, and pulls
use the other cycle.

.. list-table:: List entry
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``id``
     - 12
     - message ID
   * - ``remaining``
     - 16
     - remaining length
   * - ``total``
     - 16
     - total length
   * - ``total_pending``
     - 1
     - the total has not been read yet (pulled messages)
   * - ``last_sent``
     - 16
     - offset of the last descriptor sent for this entry
   * - ``valid``
     - 1
     - the place is in use

The sorted insert fans one key out to 32 comparators in one cycle, so the
key and the list are registered on both sides of that cycle.

Ownership
~~~~~~~~~

Every active message is either in the list or in its slice. A
listed message has the empty key (0xFFFF) at its slice slot. A message in a
slice has key ``remaining - 1`` there, since a message with zero remaining
is not kept in a slice. Keys only fall while a message is active, so a stale
key in a slice is never smaller than the bank's value.

The engine numbers the ``SET`` operations that it sends each slice, modulo
64. A slice reports with its root the number of ``SET`` operations whose
effect the root includes (``root_tag``), so the engine knows which of its
operations are still climbing. For each slice it keeps a table of 32 entries
with the local ID of every ``SET`` that has not landed, counting those still
waiting in its own queue. For each group of eight entries it also keeps the
smallest real key (any key other than 0xFFFF) queued into the group since
the group last emptied, which is never above the smallest key still climbing
there. Two rules use this record:

* A root is usable only when no ``SET`` for the root's own local ID is
  climbing. The root's key then equals the bank's remaining length minus
  one.
* The floor of a slice, ``floor_s``, is the smaller of ``root_key + 1`` and
  the group minima plus one. The floor of the block is the smallest
  ``floor_s``. Only ``SET`` operations with real keys can lower a slice's
  minimum, so the floor is a lower bound on the remaining length of every
  message in every slice. It is 17 bits wide, so an empty slice gives
  65,536, above any remaining length.

A slice takes one ``SET`` per cycle. One decision can make two ``SET``
operations, sometimes to the same slice, and a pull can follow in the next
cycle. The engine therefore keeps a queue of four ``SET`` operations per
slice. A pull starts only when every queue that it writes holds at most one
``SET``. The queue drains one a cycle, so the next arrival's two operations
always fit and arrivals do not wait for a queue.

The decision
~~~~~~~~~~~~

For an accepted arrival with new remaining length ``new``, the engine
makes exactly one of these decisions against the current list:

#. The message is listed. Its entry is updated and re-sorted, and at zero
   it is removed.
#. The message is not listed and ``new`` is zero. The message is retired
   with ``SET(local, 0xFFFF)`` to its slice. A first packet that completes
   at once sends nothing.
#. The message is not listed, ``new`` is no greater than the floor, and
   either the list has room or ``new`` is below the remaining length of the
   last listed entry. The message enters the list with a known total (from
   the arrival for a first packet, from the bank read for a later one). A
   later packet also empties its slot with ``SET(local, 0xFFFF)``. If the
   list was full, its last entry goes back to its slice with
   ``SET(local, remaining - 1)`` and its ``last_sent`` is dropped.
#. Otherwise the slice gets the new key with ``SET(local, new - 1)``.

The floor is what stops a large message from jumping ahead of smaller ones
just because the list has room. Suppose the list has drained to six
entries while slice 0 still holds 460 messages of 1,000 bytes, and the first
packet of a 60,000-byte message arrives. Slice 0's root gives a floor of
1,000, so the new message goes to its own slice, and the list fills from
slice 0 instead. Pulls obey the same bound (see below).

Refill and exchange
-------------------

In a cycle in which the list takes no arrival update, the engine looks at
the smallest usable root over the slices whose ``root_ready`` is high and
whose root key is not 0xFFFF. Say that root has key ``k``, so its message
has ``k + 1`` bytes remaining. The engine pulls it when all of these hold:

* ``k + 1`` is no greater than the floor of every other slice,
* the list has room, or ``k + 1`` is below the remaining length of the last
  listed entry,
* the write buffer of the message's total bank has room (see `The total
  banks and their write buffers`_),
* the ``SET`` queues have room (see `Ownership`_).

A pull inserts an entry with remaining length ``k + 1``, the total pending
and ``last_sent`` at zero, sends ``SET(local, 0xFFFF)`` to empty the slot,
and schedules the total read. If the list was full, its last entry goes
back to its slice as in decision 3. The exchange needs a strictly smaller
key, so equal keys never swap and entries do not move back and forth.

A root can still hide a smaller key that is climbing in the same slice.
That key reaches the root within one climb and is then pulled by the same
rule.

Refill rate
~~~~~~~~~~~

A slice yields one pull per round trip, because the emptying ``SET`` must
reach the root before the next root is known. The round trip is 17 cycles:
the refill choice, the list's two stages, the ``SET`` queue and the
engine's operation register, the slice latency of 11 cycles and the
engine's root register. Pulls enter the list only in the slot's other
cycle, so the next pull waits one cycle more, 18 in all.

The floor makes the whole list refill at that rate, not four times faster.
Right after a pull the yielding slice still shows the pulled key as its
root, which is a lower bound on what it holds next, and every other root is
at least as large. So no other slice may yield until the first one shows
its next root. The design accepts this because the alternative, pulling from all
four slices at once, is what lets a large message overtake smaller ones in
the slice that just yielded. With no arrivals and distinct remaining
lengths the list therefore takes one message every 18 cycles. Completions
of listed messages, one every two cycles, then drain the list by
1/2 - 1/18 = 4/9 of a place a cycle, so the 24 places beyond the largest
``degree`` cover 24 / (4/9) = 54 cycles, or 27 back-to-back completions,
before the granted places can run dry.

The refill run of the testbench measures the rate with arrivals that follow
the grants. The rate must average at most 18 cycles per message pulled over
the run, also while decreases of messages in the slices climb beside the
pulls. In axi-reset-1 (refill run, seed 1) it measured 17.21 cycles per message
pulled, and 17.00 in the part with decreases climbing (see `Figures from
runs`_).

Grants
------

An entry in one of the first ``degree`` places is due when its total is
known and its offset ``min(total, total - remaining + window)`` is above
``last_sent``. The offset is computed with 17 bits, so that a large window
cannot wrap it. In every cycle in which the grant credit allows (see `Credit
across the partition boundary`_), the due entry in the lowest place sends a
descriptor with its ID, offset, remaining length, its place as the rank, and
``last`` set when the offset equals the total. Its ``last_sent`` then takes
the offset.

Merging follows from this rule. Several arrivals for one message between
two descriptors give one descriptor, and while the credit is low the
entries simply stay due. A change of ``degree`` or ``window``, whether by a
register write or by a reset of the AXI domain, makes entries due without
waiting for an arrival. Descriptors are sent in place order, so the list
order decides which message is granted first among those that are due.

``last_sent`` belongs to the list entry and restarts at zero every time a
message enters the list. The slice keeps only a key and the banks keep only
lengths, so the offset already sent is lost when a message goes back to its
slice. Take a window of 20,000 and a message with a total of 60,000 and
50,000 remaining, granted up to 30,000. It is pushed back to its slice by
smaller messages, software lowers the window to 5,000, and later the
message is pulled again. Its next descriptor then carries 15,000. With an
unchanged window it would repeat 30,000, and ``last`` can repeat too. The
transmit scheduler keeps the highest offset it has seen for each message,
and the testbench's model accepts repeated and lower offsets after a
return. Restarting from the current offset instead would leave a message
that had not been granted yet without any grant.

Credit across the partition boundary
------------------------------------

Valid and ready are both registered on each side of a partition boundary,
so a plain "ready when not full" would lose transfers. The receiver
therefore drives ready high when it has at least 8 free places, and the
sender sends at most one transfer per cycle while its registered copy of
ready is high. The receiver takes every transfer that arrives. This holds
for grants (grant FIFO in the top, ready to the engine on ``gnt_ready``)
and for arrivals (input buffer in the engine, ready to the top on
``arr_ready``).

The count that sets ready misses every transfer that is already on its way,
and it also permits the one transfer that the sender starts when the ready
arrives. The table counts these for each link.

.. list-table::
   :header-rows: 1

   * - Stage in the loop
     - Grant link
     - Arrival link
   * - ready back to the sender (receiver's flop, sender's flop)
     - 2
     - 2
   * - sender's stage before its output flop
     - 1 (descriptor register)
     - 0
   * - data forward (sender's flop, receiver's flop)
     - 2
     - 2
   * - write into the buffer, after which it is counted
     - 1
     - 1
   * - transfers the receiver may still get after counting
     - 6
     - 5

So 6 free places cover the grant link and 5 the arrival link, and the
threshold of 8 leaves two and three places to spare, enough for one more
register stage on either path without changing the rule. The grant FIFO has
16 places and the engine's input buffer 12, so the credit falls only when
the receiver falls behind (the grant FIFO while ``gnt_ready`` is low, the
engine's buffer during a burst faster than one arrival every two cycles) and
costs no throughput otherwise.

Without this rule, a grant FIFO with one free place and ``gnt_ready`` low
would receive about five descriptors after it filled, and the lost ones
would never be sent again, because their entries already record the
offsets as sent.

Engine ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, synchronous active-low reset
   * - ``arr_valid``, ``arr_data``
     - in
     - 1, 48
     - arrival word from the arrival FIFO
   * - ``arr_ready``
     - out
     - 1
     - the input buffer has at least 8 free places
   * - ``gnt_valid``, ``gnt_data``
     - out
     - 1, 48
     - grant descriptor
   * - ``gnt_ready``
     - in
     - 1
     - the grant FIFO has at least 8 free places
   * - ``op0_valid`` to ``op3_valid``
     - out
     - 1 each
     - a ``SET`` to slice 0 to 3
   * - ``op0_id`` to ``op3_id``
     - out
     - 10 each
     - local ID
   * - ``op0_key`` to ``op3_key``
     - out
     - 16 each
     - new key
   * - ``root0_key`` to ``root3_key``
     - in
     - 16 each
     - smallest key of each slice
   * - ``root0_id`` to ``root3_id``
     - in
     - 10 each
     - local ID of that key
   * - ``root0_tag`` to ``root3_tag``
     - in
     - 6 each
     - number of ``SET`` operations in the root, modulo 64
   * - ``root0_ready`` to ``root3_ready``
     - in
     - 1 each
     - the slice's sweep has ended
   * - ``cfg_degree``, ``cfg_window``
     - in
     - 4, 16
     - CONTROL and WINDOW, degree already clamped to 1 to 8
   * - ``stat_ready``
     - out
     - 1
     - sweep ended and all four ``root_ready`` seen
   * - ``stat_list_count``
     - out
     - 6
     - listed messages, 0 to 32
   * - ``stat_err_id``, ``stat_err_inactive``, ``stat_err_active``,
       ``stat_err_oversize``
     - out
     - 16 each
     - saturating error counters
   * - ``stat_arrivals``, ``stat_grants``
     - out
     - 32 each
     - wrapping counters
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

The slice
---------

A heap whose entries move would have to rewrite its message-to-slot map for
every entry that moves, up to ten per operation, against two write ports.
The design avoids this by keeping each message at a fixed slot and holding the heap
as a tournament. The slot store holds every message's current key at its
slot. Each node of levels 0 to 9 holds the smaller of its two children as a
key and a local ID. A node at level ``k`` keeps only the ID bits below it,
because its position gives the upper ``k`` bits, so the flop nodes are 17 to
25 bits wide. Level 9 has 512 nodes over the 1,024 slots, and
the root at level 0 is the slice's smallest message. The empty key is
0xFFFF.

.. list-table::
   :header-rows: 1

   * - Storage
     - Organization
     - Macros
   * - slots
     - 256 words of four keys, word = ``local_id[9:2]``, macro =
       ``local_id[9]``
     - 2 fakeregfile_128x64
   * - level 9
     - 256 sibling pairs, pair = ``local_id[9:2]``
     - 2 fakeregfile_128x64
   * - level 8
     - 128 sibling pairs, pair = ``local_id[9:3]``
     - 1 fakeregfile_128x64
   * - level 7
     - 64 sibling pairs, pair = ``local_id[9:4]``
     - 1 fakeregfile_64x64
   * - levels 0 to 6
     - 127 nodes
     - flops

.. list-table:: Slice ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, synchronous active-low reset, which restarts the sweep
       at any length from one cycle up
   * - ``op_valid``
     - in
     - 1
     - a ``SET`` in this cycle, at most one per cycle, never stalled
   * - ``op_id``
     - in
     - 10
     - local ID (``id[11:2]``)
   * - ``op_key``
     - in
     - 16
     - new key, ``remaining - 1`` or 0xFFFF
   * - ``root_key``
     - out
     - 16
     - smallest key, 0xFFFF when the slice is empty
   * - ``root_id``
     - out
     - 10
     - local ID of that key (0 when the slice is empty)
   * - ``root_tag``
     - out
     - 6
     - number of ``SET`` operations, modulo 64, that the root includes
   * - ``root_ready``
     - out
     - 1
     - the clearing sweep has ended
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan

Operation
~~~~~~~~~

A ``SET`` writes its slot with the write mask and then climbs one level per
cycle. At each level it reads the sibling of the node that it brings up,
writes its own node, compares the two keys and passes the smaller one up.
The path is fixed by the local ID, so every macro read address is known when
the operation enters, and each read is issued one cycle before its data is
used.

The slice accepts one ``SET`` per cycle and does not stall. A ``SET`` held
in the input register in cycle 0 is in the root output registers from cycle
11 on, after one cycle for the slot read, one for the slot compare and one
for each of levels 9 to 1. The root node is the output register itself. The
latency L is therefore fixed at 11 cycles. ``SET`` operations take effect in
order, and ``root_tag`` counts them as they reach the output register.
``SET`` operations sampled before the edge at which ``root_ready`` rises
are ignored, and the engine sends none.

On equal keys the lower local ID wins. The left child always covers the
lower local IDs, so a node takes its right child only when the right key is
strictly smaller.

Forwarding
~~~~~~~~~~

An operation that enters one cycle after another meets it at every shared
level one cycle later. At a flop level the earlier write is already in the
flops when the later operation reads. At a macro level the later
operation's read was issued in the same cycle as the earlier write, and the
two-port macro returns the old word, so the slice forwards the write data
of the operation one cycle ahead. The slots need the same forwarding. An
operation two or more cycles behind reads after the write has landed and
needs none.

Sweep
~~~~~

After reset the slice writes the empty key into every slot and node. Each
node gets the lowest local ID below it, so the empty slice reports key
0xFFFF with local ID 0. All macros are written in parallel (128 words at
most) while the flop levels reset directly, and ``root_ready`` rises when
the sweep has ended.

Flop levels
~~~~~~~~~~~

The parameter ``FLOP_LEVELS`` sets how many tournament levels are held in
flops. It moves the slice's size more than anything else. The default is 7
(levels 0 to 6 in flops), and the block is built with it. The requirements
also accept 6. With 6, level 6 (32 sibling pairs) moves into one more
fakeregfile_64x64 per slice. The slice then has seven macros (32 in the
block) and about 1,660 fewer flops, and the widest flop-level read becomes
a 16-to-1 pair select. Level 6 becomes a macro stage with forwarding, one
cycle like any other level, so the latency stays 11 cycles. The top
instantiates the slices without a parameter override, so the value is set
by the default in the slice.

The top
-------

The top holds the arrival FIFO (16 entries, on the west side), the grant
FIFO (16 entries, on the east side, with the credit rule above toward the
engine), the AXI4-Lite register file on the divided clock, the clock
divider and the reset pipelines. The arrival FIFO forwards arrivals to the
engine under the engine's credit. The register file drives ``cfg_degree``
and ``cfg_window`` to the engine and samples the engine's ``stat_``
outputs for reads.

The arrival ready at the block's port is driven straight from the FIFO's
ready register, which samples ``rst_n`` itself rather than the reset
pipeline. So ``arr_ready`` is low after the first edge that samples
``rst_n`` low, and an arrival transferred at that edge is forgotten by the
reset. The AXI4-Lite readies fall only after the second edge that samples
``s_axil_aresetn`` low, which is enough because an AXI manager keeps its
valids low while it holds ``s_axil_aresetn`` low.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Sinks
   * - ``clk``
     - top port
     - engine, slices, top FIFOs and reset pipeline, divider, synchronizer
   * - ``clk_axi``
     - divide-by-two register in the top, synchronous to ``clk``
     - register file, AXI reset pipeline
   * - ``s_axil_aclk``
     - ``clk_axi`` forwarded on an output port
     - the north neighbour

The AXI4-Lite ports are timed against the forwarded clock, so the north
neighbour sees the divided clock at the boundary. Paths between ``clk`` and
``clk_axi`` are ordinary synchronous paths.

Resets
~~~~~~

Both resets are synchronous and active low, and no flop in the design has
an asynchronous reset. ``rst_n`` passes two flops on ``clk`` in the top and
then a third at each partition's input. ``s_axil_aresetn`` passes two flops
on ``clk_axi`` before the register file, whose ready outputs take the
first of them. ``s_axil_aresetn`` itself clears ``bvalid``, ``rvalid`` and
the flags of the held write and read, so the valids are low from the first
edge that samples the reset, and one such edge is enough for a reset of the
register file.

The divider is reset only while both resets are asserted, so a reset of
either domain alone never stops ``clk_axi`` or ``s_axil_aclk``. Its reset is
asserted when the core reset from the top's pipeline and
``s_axil_aresetn``, passed through a two-flop synchronizer on ``clk``, are
both asserted. The synchronizer is
needed because ``s_axil_aresetn`` may arrive 1,100 ps after a ``clk_axi``
edge, later than the next ``clk`` edge, and the divider samples on every
``clk`` edge. Registering the reset on ``clk_axi`` first does not help,
since that register and the divider would each wait for the other at
power-up. The path into the first synchronizer flop is the design's only
timing exception. The constraints of both modes bound it by a maximum delay
of one functional ``clk_axi`` period (2,222 ps, or 2,000 ps in the grade)
and except only its hold check, because that flop may go metastable by
design and the second flop resolves it. The paths from the first flop
onward are timed as usual. While both resets are asserted the divider holds
``clk_axi`` low.

At power-up both resets are asserted, ``rst_n`` is released first, and
``s_axil_aresetn`` stays low for the number of ``s_axil_aclk`` edges that
the interface specification gives. ``rst_n`` must be low long enough for
the core pipeline and the synchronizer to reset the divider, which takes
about four ``clk`` cycles. Once ``rst_n`` is released the divider starts,
and the AXI domain's synchronous reset then sees ``clk_axi`` edges.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Core domain
     - AXI4-Lite domain
   * - ``rst_n`` alone
     - The FIFOs, the list, the ``SET`` queues and the counters are
       cleared, and the engine and slices run their sweeps. ``arr_ready``
       is low after the first edge that samples ``rst_n`` low until
       ``stat_ready`` is seen, and an arrival transferred at that edge is
       forgotten. Descriptors are still transferred at the first three
       rising edges of ``clk`` that sample ``rst_n`` low, ``gnt_valid`` is
       low after that, and the descriptors still waiting are dropped.
     - The register file keeps CONTROL and WINDOW and serves accesses.
       ``clk_axi`` keeps running. STATUS and the counters read as reset a
       few cycles later.
   * - ``s_axil_aresetn`` alone
     - Messages, FIFOs and counters are kept. The engine sees the reset
       values of CONTROL and WINDOW within 8 cycles of ``clk`` after the
       first rising edge of ``s_axil_aclk`` that samples
       ``s_axil_aresetn`` low, and grants follow them by the due rule.
     - CONTROL and WINDOW return to their reset values, ``bvalid`` and
       ``rvalid`` are low from the first edge that samples the reset, a
       transaction in progress is dropped, and the readies stay low until
       the second edge that samples the release. ``clk_axi`` keeps
       running.

Modes
~~~~~

There are two modes, ``func`` and ``shift``. In ``shift`` the clock is
10 ns and the divider keeps toggling, so ``clk_axi`` runs at 20 ns. Every
level has its own constraints for each mode.

Scan
----

Scan is full. Chains stay within one clock domain and are planned at no
more than about 1,200 flops. Every clock gate has its test enable on
``scan_en``, so all gated clocks run while shifting. ASAP7 scan flops have
only an inverted output (QN) and no asynchronous reset, so every flop in a
chain inverts. A chain with an odd number of flops returns its input
pattern inverted, and the shift simulation takes the parity of each chain
from the stitched netlist.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - Chains
   * - [3:0]
     - slice 0 (``u_slice0``)
   * - [7:4]
     - slice 1
   * - [11:8]
     - slice 2
   * - [15:12]
     - slice 3
   * - [23:16]
     - engine (``u_engine``)
   * - [25:24]
     - the top's ``clk`` flops
   * - [26]
     - the top's ``clk_axi`` flops

The partitions' chains are stitched inside each partition after placement,
and their RTL ties ``scan_out`` to 0 until then. Three flops are left off
the chains as scan exceptions: the divider and the two synchronizer flops.
A scanned divider would stop ``clk_axi`` during shift, and shift data in
the synchronizer could assert the divider's reset. The ``clk_axi``
chain shifts once every two ``clk`` cycles, so loading it takes two ``clk``
cycles per flop.

``s_axil_aresetn`` must be held high during shift. The core reset pipeline
is scanned and holds shift data, so with ``s_axil_aresetn`` low the
divider's reset could assert and stop ``clk_axi`` in the middle of a load.

The chain counts follow the first synthesis. A slice has 3,182 flops, about
800 per chain. The engine has 7,304, so it takes eight chains of about 910,
and the top's 1,919 ``clk`` flops take two chains. The ``clk_axi`` chain
holds under 100 flops.

Floorplan
---------

The engine sits in the centre column with two slices on each side of it:
slice 0 north-west, slice 1 north-east, slice 2 south-west and slice 3
south-east. Every slice's operation and root buses then cross one channel.
Each slice has its signal pins and its clock pin on its inner edge, the one
facing the engine, with the clock pin at the middle of that edge. The west
slices are mirror images of the east ones about the vertical axis, so one
slice database serves all four places.

Arrivals enter on the west edge at the height of the channel between the
two west slices, and the arrival FIFO lies in that channel. Grants leave on
the east edge at the same height, through the grant FIFO in the channel
between the east slices. The AXI4-Lite pins, ``rst_n`` and the scan pins
are on the north edge, with the register file, the divider and the
synchronizer at the north end of the centre column, under their pins. The
clock pin is at the north centre. The trunk feeds the divider and the
engine's clock pin on the engine's north edge, and runs down each vertical
channel to a split at the height of the horizontal channel, from which
equal branches reach the clock pins of the north and south slices. No pin
is placed on the south edge.

Macros sit at partition edges with their pins (all on M4, on one long edge)
facing the logic. In a slice they stand along the outer, north and south
edges, leaving the inner edge to the pins. In the engine the four banks
stand in one row along the south edge, in two pairs that face each other
across a logic channel, and the engine's signal pins reach the logic over
the banks on the upper partition layers, since the banks block only M1 to
M4 (see Area and outline). Channels between
partitions are at most 12 um wide.

The south 10% of the height is kept free of partitions, macros and pins in
the base revision, and the west and east pins lie above it. In the second
revision the packet buffer takes that strip. The die's south edge moves up
by the strip's height while the coordinate origin stays, so every west,
east and north pin keeps its exact coordinates. The four slice databases
are reused untouched in the same places, the engine keeps its area and
utilization (its shape may change), and the top is placed and routed again.
The width is fixed by the pins, so the base outline is 1.526:1 and the
second 1.696:1 (see `Area and outline`_), 4.6% below and 6.0% above 1.6:1.
A base outline of exactly 1.6:1 would have become 1.78:1 after the strip
was given up.

Budgets
-------

Latency
~~~~~~~

An arrival that leaves its message the smallest goes straight into the list
by decision 3 and does not wait for a slice. Its total is known at once (from
the arrival, or read with the remaining length), so its grant needs no
further bank access.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - port register and arrival FIFO (top)
     - 2
   * - boundary, top to engine
     - 2
   * - input buffer and slot start
     - 1
   * - remaining read
     - 1
   * - new remaining and write back
     - 1
   * - decision
     - 1
   * - list insert
     - 1
   * - grant selection
     - 1
   * - descriptor register
     - 1
   * - boundary, engine to top
     - 2
   * - grant FIFO and port register (top)
     - 1
   * - total
     - 14

An arrival that just misses a slot adds one cycle. That is about half of
the 28 cycles allowed. The latency run measures the largest latency seen.

Descriptors after a completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Descriptors of a message can still be on their way when the arrival that
completes it is transferred. The interface specification bounds at 59
cycles the time from that transfer to the transfer of the message's last
descriptor, with ``gnt_ready`` high. The completing arrival finds at most
22 arrivals ahead of it that the engine has not taken yet. Up to 15 wait
in the arrival FIFO, whose 16 places include its port register. Up to 7
wait in the engine's input buffer and the two boundary registers in front
of it. The engine's ready stays high while it holds at most 4 there, 4
more can be on their way when it falls, and at least one is taken in the
meantime. The engine takes one arrival per slot, so it takes the
completing arrival within 2 x 23 = 46 cycles of its transfer.

The list grants no entry in the cycle in which an arrival decides on it,
so the message's last descriptor is registered at most 3 cycles after the
completing arrival is taken, and it is written into the grant FIFO 2
cycles later. The engine sends only while it sees the credit high, which
means at most 8 places taken in the fifth cycle before the write, counting
that cycle's write but not its load. With ``gnt_ready`` high, 5
descriptors have left since then and at most 4 have come in, so the FIFO
holds at most 7, this one included, and the descriptor leaves the port
within 10 cycles of being registered. That makes 46 + 3 + 10 = 59 cycles.
A cycle with ``gnt_ready`` low costs at most one load or one transfer, so
it adds at most one cycle. No testbench run measures this time.

Timing
~~~~~~

At SS (0.63 V, 100 C) with 5% OCV and 35 ps of setup uncertainty, a
register-to-register path has about 1.076 ns. The estimates below use the
kit's SS library for flops (clock-to-output about 90 ps, setup about 25 ps)
and the macros' typical figures with a 10% derate (clock-to-output 0.218 ns
becomes 0.240 ns, setup 0.050 ns becomes 0.055 ns).

.. list-table:: Stage estimates at SS
   :header-rows: 1

   * - Path
     - Estimate
     - Made of
   * - slice flop level (level 6, 32 pairs)
     - 0.6 ns
     - 32-to-1 pair select, 16-bit compare, winner select, write fan-out
   * - slice macro level
     - 0.6 ns
     - macro output, forwarding mux, 16-bit compare, macro setup
   * - engine sorted insert
     - 0.6 ns
     - key fan-out to 32 comparators, compare, shift select
   * - engine bank read-modify-write
     - 0.8 ns
     - macro output, lane select, 16-bit subtract and checks, merge,
       128-bit write fan-out, macro setup
   * - boundary path
     - 0.4 ns plus skew
     - flop, up to 250 um of buffered channel wire (about 0.2 ns), flop

The bank read-modify-write is the longest path, with about 0.25 ns to
spare. The boundary paths have up to 100 ps of skew between partitions on
top of their delay.

The partition ports are registered, so the budget of a port is only its
flop and the wire to the pin. Each partition gets a quarter of the
period on each side of a boundary. That sets the input and output delays
of every partition port at 0.75 of the period (833 ps) for setup and 0 for
hold, counted from the mean clock arrival at the partition's registers.
Inside the partition this leaves 1.111 - 0.833 - 0.035 = 0.243 ns from the
clock to an output pin, where a flop and a buffer need about 0.15 ns, and
the same from an input pin to a flop's setup. The top's channel then has
1.111 - 0.035 - 2 x 0.243 - 0.100 = 0.490 ns for up to 250 um of buffered
wire, about twice the estimate. Hold across a boundary is fixed in the top's
channel, where the skew between partitions is known. In ``shift`` the same
shares of the 10 ns period apply.

Block-based timing loses accuracy at the boundaries (Continuing Challenges
in Static Timing Analysis, slide 8), so besides each level's own sign-off we
time the boundary paths flat across the hierarchy.

The top's own ports face the neighbours. The arrival ports have 450 ps of
input and output delay (the adjacent receive pipeline), the grant ports
610 ps (the transmit scheduler across a channel), and the AXI4-Lite ports
1,100 ps each way against the forwarded clock. An arrival input then has
1.111 - 0.450 - 0.035 = 0.626 ns to its port register, a grant output
0.466 ns from its register, and an AXI4-Lite port about 1.09 ns of its
2.222 ns period.

Clock insertion
~~~~~~~~~~~~~~~

Insertion delay is measured from the clock pin to every sink through the
partitions.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
   * - ``clk`` port to partition clock pins (top trunk)
     - at most 300 ps
   * - partition clock pin to its sinks
     - at most 250 ps
   * - ``clk`` to every sink
     - at most 595 ps, leaving 45 ps of margin over the two above
   * - top registers on ``clk``
     - balanced to the partitions' sinks
   * - ``clk`` port to divider, divider output, ``clk_axi`` tree
     - at most 714 ps to every ``clk_axi`` sink and to ``s_axil_aclk``
   * - skew within a clock, across the hierarchy
     - at most 100 ps

The divider is a ``clk`` sink like any other and stays within the skew, so
it sits at the early end of the window, at about 450 ps. With about 90 ps
for its clock-to-output, the ``clk_axi`` tree has about 170 ps. The register
file is small and placed next to the divider to keep that tree short. The
``clk_axi`` sinks then land up to about 250 ps after the ``clk`` sinks, and
the status paths from ``clk`` into the register file need hold buffers for
that. These are budgets. As built, the latest ``clk`` sink lands at
324.3 ps and the latest ``clk_axi`` sink at 506.0 ps at SS in the base's
ECO 1 top (release-7), and the integration notes give every level's
figures.

AXI4-Lite input hold
~~~~~~~~~~~~~~~~~~~~

A chip times our AXI4-Lite inputs through the top's timing model, with the
interface's minimum input delay of 0 against the forwarded ``s_axil_aclk``.
Inside the block the forwarded clock and the ``clk_axi`` capture registers
share the clock path from the ``clk`` pin to the divider's output, and the
block's own timing removes the derate pessimism of that path. The model has
the two clocks as separate arcs, so the chip's timer cannot remove it, and
every AXI4-Lite hold slack reads lower in the model than in the block by
that amount. The context check measures it on each revision
(handoff-eco1-1, and the same in release-7):

.. list-table::
   :header-rows: 1

   * - Corner
     - Model less block, AXI4-Lite input hold
   * - SS
     - -34.2 ps (-34.4 in the second revision)
   * - TT
     - -26.7 ps (-26.8)
   * - FF
     - -22.6 ps (-22.7)

So an input meets hold in the chip only if the block keeps more than that
at its capture register. FF binds, because the block's own hold slack falls
from SS to FF faster than the pessimism does. Release 1.2 kept
9.1 ps at FF, and its model missed hold by up to 13.5 ps (3.0 ps at TT,
handoff-model-3).

The block keeps 50 ps at FF on every AXI4-Lite input, with the
interface's minimum input delay of 0 and an ideal input edge, as the model
is written. That is the 40 ps that the 1.0 GHz grade's flow adds to the
inputs' hold requirement on top of the flow's usual 10 ps hold margin. It
leaves the model about 27 ps at FF after the 23 ps of pessimism, which
covers the hold that flat timing reads worse than a block alone (4 to
6 ps) and a chip's own clock uncertainty on the forwarded clock. At SS and
TT the delay cells that give this margin are slower still, so those corners
keep more. Setup pays the same delay, and these inputs keep over 600 ps of
setup slack at SS.

The 900 MHz tops get this margin from ECO 1, which adds hold buffers on the
released routed databases. Their least AXI4-Lite input hold at FF in the
block is then 51.3 ps in the base and 54.3 ps in the second revision
(eco1-1), and their models keep 28.7 and 31.6 ps (handoff-eco1-1). The
1.0 GHz grade gets the margin from its flow, which times the inputs with a
minimum input delay 40 ps below 0 while it repairs hold. Its block keeps
52.3 ps and its model 29.6 ps at FF (release-7).

Power and IR drop
~~~~~~~~~~~~~~~~~

Static IR drop is limited to 3% per rail, and the levels' drops add. Each
partition takes 1%, measured from its own M6 supply pins, and the top takes
2% from M9 down to the partition pins and its own cells. The top's share is
larger because its grid carries the whole block's current. Each two-port
macro is counted at 2 mW and each fakeram_256x128 at 4 mW, so a slice has
12 mW of macros (14 mW with ``FLOP_LEVELS`` at 6), the engine 16 mW and the
block 64 mW. The logic's power comes from the activity of the workload run.

Layers and cells
~~~~~~~~~~~~~~~~

The partitions route on M1 to M6 and have their supply pins on M6. The top
routes on M1 to M7 and puts its grid on M8 and M9, with vias through M7
onto the partitions' M6 supply pins. SLVT cells are kept to at most 25% of
the cells at every level.

Area and outline
~~~~~~~~~~~~~~~~

The floorplan sizes each partition from its synthesized netlist and the top
from the partitions, so the sizes here follow from the cell counts in `The
design`_. Utilization counts the standard cells over the core less the
macros and their 2 um halos. Every core keeps 1.08 um to its die edge, rows
are 0.27 um high and sites 0.054 um wide. Figures marked as logged are
printed on the ``FLOOR`` lines of each level's floorplan log (the flow of
route-3 and top-hold-1 on the frozen RTL), and the die sizes are those that
the sign-off runs report.

.. list-table:: Macros
   :header-rows: 1

   * - Macro
     - Size
     - In a slice
     - In the engine
   * - fakeregfile_128x64
     - 8.36 x 33.60 um
     - 5
     -
   * - fakeregfile_64x64
     - 8.36 x 28.00 um
     - 1
     -
   * - fakeram_256x128
     - 16.72 x 84.00 um
     -
     - 4
   * - total area
     -
     - 1,638.6 um2
     - 5,617.9 um2

The slice's core height is set at 270 rows (72.9 um), which gives the top
its outline with the engine no taller than two slices and their channel.
Its macros stand in three columns from the outer edge, each with one macro
against the north edge and one against the south edge. The slots come
first, then level 9 across an 18 um logic channel, then levels 8 and 7 back
to back with level 9. The columns need a core at least 59.94 um wide, so
the area sets the width.

.. list-table:: Slice size
   :header-rows: 1

   * - Quantity
     - Sum
     - Result
   * - standard cells
     - logged
     - 1,309.3 um2
   * - free core at 52%
     - 1,309.3 / 0.52
     - 2,517.9 um2
   * - macros with halos, inside the core
     - logged
     - 2,196.9 um2
   * - core
     - 2,517.9 + 2,196.9
     - 4,714.8 um2
   * - core width
     - 4,714.8 / 72.9 = 64.675, up to whole sites
     - 64.692 um
   * - die
     - (64.692 + 2 x 1.08) x (72.9 + 2 x 1.08) = 66.852 x 75.060
     - 5,017.9 um2 (signoff-slice-9)
   * - utilization
     - 1,309.3 / (4,716.0 - 2,196.9)
     - 52.0% (52.1% with the macros as placed, rtl-freeze)

The north slices stand 85.248 um above the south ones, which is a slice's
75.060 um and a 10 um channel, rounded up to the 0.192 um track step. The
engine's column is as tall as that stack, 160.308 um, less 10 um for the
register file at its north end.

The engine's four banks stand in one row along its south edge, in two pairs
that each face across an 18 um logic channel. The row needs a core at least
4 x 16.72 + 2 x (18 + 0.432) = 103.744 um wide. At that width the engine
would need about 163 um of core height, more than its column allows, so
the core is widened by one more 18 um channel and the height follows from
the area. The edge pins above the banks need less height than the area
gives.

.. list-table:: Engine size
   :header-rows: 1

   * - Quantity
     - Sum
     - Result
   * - standard cells
     - logged
     - 4,833.3 um2
   * - free core at 46%
     - 4,833.3 / 0.46
     - 10,507.2 um2
   * - core height allowed
     - 160.308 - 10 - 2 x 1.08
     - 148.148 um
   * - core width
     - 103.744 + 18 = 121.744, up to whole sites
     - 121.770 um
   * - banks with halos, inside the core
     - logged
     - 6,789.7 um2
   * - core
     - 10,507.2 + 6,789.7
     - 17,296.9 um2
   * - core height
     - 17,296.9 / 121.77 = 142.045, up to whole rows
     - 142.290 um
   * - die
     - (121.770 + 2 x 1.08) x (142.290 + 2 x 1.08) = 123.930 x 144.450
     - 17,901.7 um2 (signoff-engine-7)
   * - utilization
     - 4,833.3 / (17,326.7 - 6,789.7)
     - 45.9%

The top puts 10 um channels between the partitions and 4 um between them
and the die's edge, and adds the south strip below them. Its height is set
so that the strip is 10% of it.

.. list-table:: Top outline (top floorplan log, signoff-top-7)
   :header-rows: 1

   * - Quantity
     - Sum
     - Result
   * - width
     - 2 x 66.852 + 123.930 + 2 x 10 + 2 x 4 = 285.634, up to whole sites
     - 285.660 um
   * - column height
     - larger of 85.248 + 75.060 (slices) and 144.450 + 10 (engine and
       register file)
     - 160.308 um
   * - die height
     - (160.308 + 2 x 4) / 0.9 = 187.009, up to the track step
     - 187.200 um
   * - south strip
     - 0.1 x 187.200
     - 18.720 um
   * - partitions from
     - 18.720 + 4 = 22.720, up to the track step
     - y = 22.848 um
   * - base outline
     - 285.660 x 187.200
     - 53,475.6 um2, 1.526:1
   * - second revision
     - 285.660 x (187.200 - 18.720) = 285.660 x 168.480
     - 48,128.0 um2, 1.696:1

The partitions' x positions are rounded down to a 0.432 um step, so the
channels as placed are 10.044 um on the west, 9.990 um on the east and
10.188 um between the north and south slices, all within the 12 um limit.
The partitions take 37,973.3 um2, 71% of the die. The column leaves
15.858 um above the engine, and the register file, the divider and the
reset synchronizer are placed there (between y = 173.3 and 185.5 um in the
routed top of top-hold-1).

In the second revision the engine keeps its shape as well as its area and
utilization, and only the top changes. The base floorplan already keeps the
strip empty. The top's core and rows start at y = 18.9 um, the first row
above the strip, so no cell, tap cell or grid stripe lands in it. The
partitions start at 22.848 um, and pins are placed only on the west, east
and north edges. The routed top of top-hold-1 agrees, with its lowest row
and cell at 18.900 um, its lowest grid shape at 18.877 um, its lowest pin
at 100.6 um and no signal wire below 18.720 um. Moving the die's south edge
up to 18.720 um leaves 4.128 um below the partitions. The second revision
also removes the top's four lowest rows (y = 18.90 to 19.98 um) and their
tap cells, so that its core keeps 1.08 um to the new edge as on the other
sides, and builds the grid again on that core. Its top is then placed, given
its tree and routed again on the base's netlist. The second revision was
built as run rev2-1, and its die measures 285.66 x 168.48 um as derived.

The sign-off configuration of each level holds a goal on its die area for
the outline of RTL freeze. The runs below came before those goals were
added, and the measured die areas sit inside every goal. The release runs
check them in every level's whole sign-off, and every goal held in
release-7 with the areas below. The engine's goal holds in both revisions
because its die does not change.

.. list-table:: Die area against the outline goals
   :header-rows: 1

   * - Level
     - Goal
     - Die area
     - Margin
     - Run
   * - ``gsch_slice``
     - at most 5,045 um2
     - 5,017.9 um2
     - 27.1 um2
     - signoff-slice-9
   * - ``gsch_engine``
     - 17,720 to 18,085 um2
     - 17,901.7 um2
     - 181.7 um2 above the least, 183.3 um2 below the most
     - signoff-engine-7
   * - ``gsch_top``
     - at most 53,750 um2
     - 53,475.6 um2
     - 274.4 um2
     - signoff-top-7

Figures from runs
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
   * - largest arrival-to-grant latency
     - about 14 cycles
     - 15 cycles (latency run, seed 1)
   * - refill rate, whole list
     - 1 message every 18 cycles
     - 17.21 cycles per message pulled (axi-reset-1, refill run, seed 1)
   * - sustained arrival rate
     - 1 every 2 cycles
     - 200 cycles per 100 arrivals (workload run, seed 1)

The latency and arrival figures are those that every whole sign-off of
release-7 printed, on the RTL at 1.111 ns for the 900 MHz levels and at
1.000 ns for the grade's. The refill figure is the one that every whole
sign-off of axi-reset-1 printed, at both periods.

The 1.0 GHz speed grade
-----------------------

The speed grade is the same block for chips whose core clock runs at
1.0 GHz. It has the same RTL, the same macros, the base revision's die of
285.66 x 187.20 um and every top pin where the base has it, so a chip
floorplan made for the 900 MHz block takes the grade unchanged. The
partitions keep the cores that RTL freeze gave them, 64.692 x 72.900 um for
a slice and 121.770 x 142.290 um for the engine, which the floorplan library
holds as ``plan_frozen_core``. They are built in those cores whatever the
grade's own netlists measure, and their utilization is measured at every
stage instead of being held to 52% and 46%. The grade keeps the base's
die-area goals, inside which a slice at 52% would have room for only about
13 um2 (1%) more cell area, while a faster synthesis and its repair add
area. The 900 MHz base and its second revision
are built as released, with their own targets, configurations and limits.
Every other target holds in the grade as written, in absolute units.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func / shift)
   * - ``clk``
     - 1.000 / 10.0 ns
   * - ``clk_axi`` and ``s_axil_aclk``
     - 2.000 / 20.0 ns

The levels are ``gsch_slice_1ghz``, ``gsch_engine_1ghz`` and
``gsch_top_1ghz``, each with its own limits, configuration and constraints
of both modes. The base's make targets build them with ``GRADE=1ghz`` into
``build/1ghz``, and a target named after a level with ``_1ghz``, or after a
check with ``-1ghz``, runs the base's target in the grade. For example
``make gds-gsch_top_1ghz`` builds the grade's top to GDS,
``make signoff-gsch_top_1ghz`` runs its whole sign-off and
``make check-floorplan-gsch_slice_1ghz`` checks that the slice keeps its
frozen core and prints its utilization. The RTL modules keep their names,
and the released testbench and reference model run on the grade unchanged.

Budgets of the grade
~~~~~~~~~~~~~~~~~~~~

The neighbours' delays do not shrink with our clock, so the 111 ps that the
period loses (222 ps on AXI4-Lite) all comes out of the block. After 35 ps
of uncertainty the top's ports have this much left inside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Left at 900 MHz
     - Left at 1.0 GHz
   * - arrivals (west)
     - 450 ps
     - 626 ps
     - 1,000 - 450 - 35 = 515 ps
   * - grants (east)
     - 610 ps
     - 466 ps
     - 1,000 - 610 - 35 = 355 ps
   * - AXI4-Lite (north)
     - 1,100 ps
     - 1,087 ps
     - 2,000 - 1,100 - 35 = 865 ps

The AXI4-Lite outputs lose about 85 ps more, because their ``clk_axi``
registers launch that much after the earliest edge at the ``s_axil_aclk``
pin at SS (aclk-port-1).

The partition ports are not split as in `Timing`_. With a quarter of the
period on each side, the outside would get 0.750 ns and a partition
1.000 - 0.750 - 0.035 = 0.215 ns for the port flop, its buffer and the hold
padding that its input ports need. In grade-1 that was too little: the
engine's input ports missed setup by 6 ps in sign-off behind three hold
buffers, while the top's channel paths, timed through the partitions'
models, kept 484 ps or more. So in the grade each partition keeps 35% of
the period for its side. The outside gets 0.650 ns for setup and 0 for
hold, a partition 1.000 - 0.650 - 0.035 = 0.315 ns, and the top's channel
1.000 - 0.035 - 2 x 0.315 - 0.100 = 0.235 ns for up to 250 um of buffered
wire. Flat timing of the whole grade judges the split as one path. In
``shift`` the outside gets 7.5 ns of the 10 ns period, as in the base.

The top times ``s_axil_aclk`` as an output against the next ``clk`` edge,
with the period less the 714 ps insertion cap of ``clk_axi`` as its output
delay. That is 1,000 - 714 = 286 ps (1,111 - 714 = 397 ps in the base), so
the edge must be at the pin by 679 ps after uncertainty. The minimum of
100 ps allows the skew ahead of that edge. ``s_axil_aresetn`` is bounded by
one ``clk_axi`` period into the divider's synchronizer, 2.0 ns in the
grade. The grade top's limits cap the longest ``set_max_delay`` at that
figure, so the base's 2,222 ps cannot be carried over by mistake.

The insertion caps of 595 ps on ``clk`` and 714 ps on ``clk_axi`` and the
100 ps of skew stay the same in picoseconds, with the segments of `Clock
insertion`_. Static drop stays at 1% inside a partition and 2% in the top.
The memories draw more at the faster clock, so the budget counts 2.25 mW for a
two-port macro and 4.5 mW for a fakeram_256x128, the 900 MHz figures scaled
by 1.111 and rounded up.

Each cell ceiling is twice the level's count at 900 MHz (see `The
design`_), rounded up, since synthesis for speed alone can add half.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at 900 MHz
     - Ceiling of the grade
     - Ceiling of the base
   * - slice
     - 6,456
     - 13,000
     - 48,000
   * - engine
     - 31,619
     - 64,000
     - 40,000
   * - top
     - 3,833
     - 8,000
     - 20,000

The engine's ceiling is above the base's, which was twice the requirements'
estimate of 20,000. At 40,000 an engine that grew by half in a speed
synthesis (about 47,400 cells) would fail.

Closing timing
~~~~~~~~~~~~~~

The frozen cores leave little room for area, so the levers are used in this
order:

#. Vt swaps, which keep the footprint, up to the limit of 25% SLVT cells.
   Synthesis at the new period may use SLVT on the critical cones.
#. Sizing and buffering in the flow's repair at both corners.
#. A register at the east edge for ``gnt_ready``, which the 355 ps left on
   grants calls for, and registers at the west edge for the arrival inputs
   if the top's placement leaves them short.

An RTL change is a patch under ``eco/1ghz/`` that make applies to a copy in
``build/1ghz/rtl``, so ``rtl/`` stays the frozen design. A patch must keep
the ports' behaviour as the interface specification gives it, since the
released testbench checks it unchanged.

The grade hands over the same views as the base, under names of its own
(``gsch_top_1ghz``, ``gsch_slice_1ghz`` and ``gsch_engine_1ghz``), so that
a chip can load it beside the base (integration notes, Names in the views).
Its timing model must also meet the hold of the AXI4-Lite inputs at FF in
its chip context with a minimum input delay of 0. The 1.2 models miss it by
up to 13.5 ps, because a model cannot credit the clock path that
``clk_axi`` and the forwarded clock share (22 to 39 ps of pessimism over
the corners, see `AXI4-Lite input hold`_, handoff-model-3). So the grade's
layout times these inputs with a minimum input delay 40 ps below the
interface's 0 while it repairs hold, and the repair keeps that margin on
top of its usual 10 ps. The delay comes from their setup, which kept at
least 771 ps of slack at SS in release 1.2 (handoff-model-3), less the
222 ps that the shorter period takes. The hand-off's context check of the grade
then holds every AXI4-Lite input's model hold slack at FF to 0 or more.

The levers were needed only in part. Synthesis with SLVT offered and the
flow's repair at both corners closed every level, once the partitions'
port budgets were derived again as above, so the grade has no RTL patch
under ``eco/1ghz/``. ``gnt_ready`` and the arrival inputs met their
budgets at the top's placement without registers at the edges (grade-1).

The grade's measured figures (cell counts, utilization at each stage,
slack, insertion, drop) are recorded in its run record (grade-1) and judged
in the whole sign-offs signoff-slice-1ghz-1, signoff-engine-1ghz-1 and
signoff-top-1ghz-1, and again in release-6 and release-7. Its SRAM timing
figures are estimates for the reason given in `What is estimated`_.

What is estimated
-----------------

Every macro view in the kit is typical-only (0.7 V, 25 C). The SS and FF
timing of the SRAMs is the typical figure with our derate, so every SRAM
timing figure here and in the timing reports is an estimate. The kit's
register file views have no usable simulation model, so the testbench uses
our own behavioural models, in which a read in the same cycle as a write to
the same word returns the old word. The stage delays, the channel wire
delay and the chain lengths above are estimates. The cell and flop counts
and the areas come from the synthesis and floorplan runs named with them.

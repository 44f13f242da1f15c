Interface
=========

This document defines what is seen at the pins and registers of ``rss_top`` and of its
partition ``rss_port``. It is written so that a testbench can be built from it alone. Sizes
and timing of the implementation are in the specification.

Conventions
-----------

Every signal is active high unless its name ends in ``_n``. All core signals are sampled on
the rising edge of ``clk`` and all ring signals on the rising edge of ``ring_clk``. A stream
transfer takes place in a cycle where both ``valid`` and ``ready`` are 1. Byte lane 0 of
``tdata`` (bits [7:0]) holds the first byte of a beat on the wire, and multi-byte header fields
are in network order, so the Ethernet destination address starts in lane 0 of the first beat.

Pins of rss_top
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - pin
     - dir
     - clock
     - use
   * - ``clk``
     - in
     -
     - core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - async
     - core reset, asynchronous assertion, released through a two-stage synchronizer
   * - ``ring_clk``
     - in
     -
     - configuration ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, handled like ``rst_n``
   * - ``rxN_tdata[255:0]``
     - in
     - clk
     - receive stream of port N (N = 0 to 3), 32 bytes a beat
   * - ``rxN_tkeep[31:0]``
     - in
     - clk
     - byte enables, one bit a lane
   * - ``rxN_tuser[63:0]``
     - in
     - clk
     - packet attributes, read on the first beat of a packet
   * - ``rxN_tvalid``
     - in
     - clk
     - beat valid
   * - ``rxN_tlast``
     - in
     - clk
     - last beat of a packet
   * - ``rxN_tready``
     - out
     - clk
     - port N accepts a beat
   * - ``qmK_desc[127:0]``
     - out
     - clk
     - descriptor stream K (K = 0 or 1) to the queue manager
   * - ``qmK_valid``
     - out
     - clk
     - descriptor valid
   * - ``qmK_ready``
     - in
     - clk
     - queue manager takes the descriptor
   * - ``ring_in[47:0]``
     - in
     - ring_clk
     - ring word from the host
   * - ``ring_out[47:0]``
     - out
     - ring_clk
     - ring word back to the host
   * - ``ring_out_ready``
     - out
     - ring_clk
     - every ring node is out of reset, so the host may send a word
   * - ``scan_en``
     - in
     - clk
     - scan shift enable, 0 in functional operation
   * - ``scan_in[7:0]``
     - in
     - clk
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - clk
     - scan chain outputs

The scan pins have no function in the RTL: ``scan_out`` is 0 there, and the chains are
stitched in the netlist. Chain 7 carries the ``ring_clk`` flops and is shifted by ``ring_clk``.

Pins of rss_port
----------------

Each partition has the ``rx_`` pins of one port, named as at the top without the port number,
and the pins below. The four copies are one layout, so ``port_id`` is tied at the top to the
partition's number.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - pin
     - dir
     - clock
     - use
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_en``
     - in
     -
     - as at the top
   * - ``port_id[1:0]``
     - in
     - static
     - ring node number and the descriptor's port field
   * - ``desc_data[127:0]``
     - out
     - clk
     - descriptor towards the flow-tracker banks
   * - ``desc_valid``
     - out
     - clk
     - descriptor valid
   * - ``desc_credit[3:0]``
     - in
     - clk
     - bit b is 1 for one cycle each time the top frees a landing entry of bank b
   * - ``ring_in[47:0]``
     - in
     - ring_clk
     - ring word from the previous node
   * - ``ring_ready_in``
     - in
     - ring_clk
     - every earlier node is out of reset
   * - ``ring_out[47:0]``
     - out
     - ring_clk
     - ring word to the next node
   * - ``ring_ready_out``
     - out
     - ring_clk
     - ``ring_ready_in`` and this node out of reset
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - scan segment of this partition

The partition leaves reset with two credits for each bank, spends one for every descriptor it
sends with ``desc_valid``, and never sends a descriptor of a bank without a credit. Bits [65:64]
of ``desc_data`` give the bank. The top holds two landing entries for each partition and bank,
takes every descriptor that arrives, and returns the credit with ``desc_credit`` when the bank
takes the descriptor. A descriptor is at the pins for exactly one cycle, and the partition's
descriptors of one bank arrive in the order of their packets.

Receive streams
---------------

A packet is a run of beats ending with ``tlast``. ``tkeep`` is all ones except on the last beat,
where it is packed from lane 0 (``tkeep`` of 0x0000000F means 4 bytes). The first beat's
``tuser`` carries the packet's attributes, and ``tuser`` of later beats is ignored.

.. list-table::
   :header-rows: 1

   * - ``tuser`` bits
     - field
   * - [31:0]
     - buffer handle
   * - [45:32]
     - length in bytes
   * - [61:46]
     - spray sequence number
   * - [63:62]
     - user bits, carried to the descriptor unchanged

``rx_tready`` is 0 while the core is in reset, during the flow-table clear that follows it
(see Resets), and while one of the port's four descriptor queues, one of 32 entries for each
bank, would have fewer than 9 free entries if every packet still being parsed went into it. At
``HASH_WIDTH`` 96 it is also 0 for a first beat less than three cycles after the previous first
beat. Otherwise it is 1, so a port takes one beat each cycle. A port never drops a packet that
it has accepted. The length field is carried and never checked.

Parsing
~~~~~~~

The parser reads the headers from the first three beats (96 bytes) and accepts the rest of the
packet without looking at it.

#. Bytes 12 and 13 are the EtherType. A value of 0x8100 or 0x88A8 is a VLAN tag, and the real
   EtherType follows 4 bytes later. Up to two tags are skipped; a third tag makes the packet
   non-IP.
#. EtherType 0x0800 is IPv4. The header length IHL is read, and options are skipped. An IHL
   below 5 makes the packet non-IP. Protocol 6 is TCP and 17 is UDP. A packet with the
   more-fragments bit set or a non-zero fragment offset is a fragment and is hashed on its
   addresses alone, with the fragment bit set in the descriptor.
#. EtherType 0x86DD is IPv6 with a fixed 40-byte header. Next header 6 is TCP and 17 is UDP.
   Extension headers are not followed, so any other next header is hashed on the addresses.
#. Any other EtherType is non-IP.

The tuple is the Toeplitz input, in this byte order:

.. list-table::
   :header-rows: 1

   * - class
     - bytes
     - bits
   * - IPv4 with TCP or UDP
     - source address, destination address, source port, destination port
     - 96
   * - IPv4 other, or a fragment
     - source address, destination address
     - 64
   * - IPv6 with TCP or UDP
     - source address, destination address, source port, destination port
     - 288
   * - IPv6 other
     - source address, destination address
     - 256
   * - non-IP
     - none, hash is 0
     - 0

A packet is truncated when ``tlast`` comes before the last byte that its class needs, with
``tkeep`` taken into account. A frame that ends before its EtherType, or before the TPID of a
tag, is truncated. An IPv4 header with IHL below 5 needs only its IHL byte, and a third tag only
its TPID. A truncated packet gets hash 0, layer types 0, fragment bit 0 and the truncated bit.
Its VLAN field counts the tags whose two TPID bytes arrived. It is otherwise handled like any
other packet, including ordering.

A fragment has layer 4 type 0, since its ports are not hashed. A packet with a third tag is
non-IP with a VLAN field of 2. The IP version nibble and the IPv4 total length are not checked.

Hash and queue
~~~~~~~~~~~~~~

The hash is the 32-bit Toeplitz hash used for receive-side scaling. The key is a string of
320 bits, bit 0 being the most significant bit of key byte 0. For each tuple bit i, taken from
the most significant bit of tuple byte 0 onwards, the key bits i to i+31 are XORed into the
result when tuple bit i is 1. For example, with the common example key that starts 0x6d5a56da
and the IPv4 tuple 66.9.149.187:2794 to 161.142.100.80:1766, the hash is 0x51ccc178.

The queue is entry ``hash[8:0]`` of the port's indirection table.

Descriptors
-----------

``qmK_desc`` and ``desc_data`` share one layout. The partition fills bits [121:0] and drives
bits [127:122] to 0, and the top fills bits [127:122] when the descriptor leaves a bank.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - source
   * - [31:0]
     - buffer handle
     - ``tuser[31:0]``
   * - [45:32]
     - length
     - ``tuser[45:32]``
   * - [61:46]
     - sequence number
     - ``tuser[61:46]``
   * - [63:62]
     - user bits
     - ``tuser[63:62]``
   * - [95:64]
     - hash
     - Toeplitz hash
   * - [111:96]
     - queue
     - indirection entry
   * - [113:112]
     - port
     - ``port_id``
   * - [115:114]
     - layer 3 type
     - 0 non-IP, 1 IPv4, 2 IPv6
   * - [117:116]
     - layer 4 type
     - 0 none, 1 TCP, 2 UDP
   * - [119:118]
     - VLAN tags
     - 0, 1 or 2
   * - [120]
     - fragment
     - IPv4 fragment
   * - [121]
     - truncated
     - see Parsing
   * - [124:122]
     - order status
     - see below
   * - [125]
     - gap
     - first descriptor delivered after E jumped over numbers that the flow's present entry never delivered (a timeout release or a drain, see Flow tracking)
   * - [126]
     - staged
     - held in a slot before delivery
   * - [127]
     - timeout
     - released by the timeout scan

.. list-table:: Order status
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - in order
     - the flow's next number, or released in order from a slot
   * - 1
     - late
     - behind the flow's expected number (a flow that was replaced in its set starts a new entry instead, see Flow tracking)
   * - 2
     - duplicate
     - the same number as a staged descriptor, which stays staged
   * - 3
     - beyond window
     - more than 16 ahead of the expected number
   * - 4
     - set full
     - the flow's set holds two other flows that both have a context
   * - 5
     - no context
     - 1 to 16 ahead, and the bank had no free context
   * - 6
     - new flow
     - the first descriptor of a flow not in the table, with a number above 16

Flow tracking
-------------

A flow is identified by hash bits [19:0]. Bits [1:0] select one of four banks, bits [9:2]
the set within the bank, and bits [19:10] the tag. A set holds two flows. Banks 0 and 1 deliver
on ``qm0`` and banks 2 and 3 on ``qm1``, so every descriptor of a flow leaves on one stream. A
sender numbers each flow from 0 upwards, modulo 65,536, and sprays its packets over any ports.

Each bank keeps, for every flow it tracks, the expected sequence number E. For a descriptor with
number S, let d = (S - E) mod 65,536. The bank handles descriptors as if one at a time in the
order it takes them from its arbiter, and a drain run caused by a descriptor takes place
completely before the next descriptor is handled.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - d = 0
     - delivered in order, E becomes S + 1. If descriptors are staged at S + 1 onwards, they
       are released in sequence order as a drain run, E moving past each.
   * - 1 <= d <= 16, slot free
     - staged in slot S mod 16 of the flow's context, which is allocated if the flow has
       none. Nothing is delivered.
   * - 1 <= d <= 16, slot taken
     - delivered at once as a duplicate. The staged descriptor stays.
   * - 1 <= d <= 16, no context free
     - delivered at once with status 5, and E becomes S + 1. The skipped numbers arrive later
       as late.
   * - 17 <= d <= 32,767
     - every staged descriptor of the flow is released first, in sequence order, the first
       after each hole with the gap bit. Then the descriptor is delivered with status 3 and the
       gap bit, E becomes S + 1, and the context is freed.
   * - d >= 32,768
     - delivered at once as late. Nothing changes.

A descriptor whose flow is not in its set is a miss.

- If a way of the set is empty, the flow takes it. With S from 0 to 16 the entry starts with
  E = 0 and the descriptor is then handled as above, so the first packets of a new flow may
  arrive in any order. With S above 16 the descriptor is delivered with status 6 and E becomes
  S + 1. This is how flows that were running before a core reset are picked up again.
- If both ways are taken and at least one has no context, that flow is replaced and the new
  flow takes its way as above. When both could be replaced, the bank alternates between
  way 0 and way 1 from one such replacement to the next, starting with way 0 after a core
  reset. A replacement where only one way could be replaced leaves the alternation as it is.
  A new flow that finds both ways empty takes way 0.
- If both ways have a context, the descriptor is delivered at once with status 4 and the
  table is not changed.

Entries are never aged out otherwise, and a core reset clears every entry. The gap bit is set
only on a status 3 descriptor and on the first descriptor released after each hole, so
statuses 5 and 6 do not carry it even though they skip numbers.

Contexts and timeout
~~~~~~~~~~~~~~~~~~~~

Each bank has 16 contexts, and each context holds up to 16 staged descriptors. A context is
freed when its last staged descriptor is released. Its age counts from the moment its present
oldest gap became the oldest, so the timestamp is written when the context is allocated and
again whenever E moves while descriptors stay staged.

The timebase counts core cycles. It stops in every cycle in which any bank output FIFO is full,
and in every cycle after one in which a ``qmK_valid`` was 1 and its ``qmK_ready`` was 0, so
back-pressure from the queue manager never ages a context. A context whose age exceeds the
timeout limit is released by the timeout scan. E jumps to the lowest staged number, which is
delivered with the gap bit. The consecutive staged numbers after it follow, and the run stops
at the next hole. Every descriptor of that run has the timeout bit. If descriptors remain, the
context's age starts again from that moment. The scan looks at every context of a bank at
least once in 2,048 cycles, so a context is released within 2,112 timebase cycles after its
age passes the limit (the scan period and the drain command's path).

The limit is the register TIMEOUT of the top node. Its legal range is 4,096 to 1,048,575
timebase cycles, and it resets to 4,096. The smallest legal value exceeds the time a gap filler
can wait for its bank. It can wait behind a full queue of its own bank at its port (32 entries
and two landing entries), and before that at the port while another bank's full queue holds
``rx_tready`` low. Each of the four ports gets at least every fourth turn of a bank's arbiter.
With both banks of a pair saturated and most descriptors staged, a turn was measured at up to
about four bank cycles once staging, drains, same-set holds and context-store stalls are
counted, so the two waits take about 1,090 cycles, and the smallest legal value leaves a factor
of 3.7. A smaller value can give false gap flags under load.
Timestamps are 21 bits wide, so every legal value is far from their wrap.

Output streams
~~~~~~~~~~~~~~

``qmK_valid`` stays 1 with ``qmK_desc`` unchanged until the transfer takes place. The two banks
of a stream take turns when both have a descriptor, so the order of descriptors of different
flows is free, while the descriptors of one flow leave in the order the bank delivers them.

Configuration ring
------------------

A ring word is {valid [47], write [46], node [45:43], address [42:32], data [31:0]}. The ring
runs from ``ring_in`` through the nodes of ports 0 to 3 (node numbers 0 to 3) and the top node
(node 4) to ``ring_out``. Every node registers the word once on each ``ring_clk`` edge. A word
addressed to no node that the host drives after rising edge n of ``ring_clk`` is on ``ring_out``
after edge n + 5, so the host samples it at edge n + 6.

A node that is addressed holds the word and passes a zero word on instead. It carries out the
access in the core domain and then sends the word on, with the read data in the data field
for a read, or the data as written for a write. The host sends a word only while
``ring_out_ready`` is 1, and sends the next word only after the previous one has come back on
``ring_out``. A word with a node number of 5 to 7 comes back unchanged. A write to an address
that is not listed below is ignored, and a read of one returns 0.

Port node registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000 to 0x009
     - KEY0 to KEY9
     - RW
     - 0
     - RSS key bytes 4n to 4n + 3, byte 4n in bits [31:24]
   * - 0x010
     - PACKETS
     - RO
     - 0
     - packets accepted, modulo 2^32
   * - 0x011
     - TRUNCATED
     - RO
     - 0
     - truncated packets accepted
   * - 0x012
     - NONIP
     - RO
     - 0
     - non-IP packets accepted that are not truncated
   * - 0x400 to 0x4FF
     - TABLE
     - RW
     - kept
     - indirection entries 2n (bits [15:0]) and 2n + 1 (bits [31:16])

The indirection table is an SRAM, so its contents are unknown after power-up and are kept
through a core reset. A ring access to it waits for a cycle in which the lookup pipeline does
not use the memory. A packet whose lookup meets a write of its word gets either the old or the
new entry, and the order is free. Writing the key while packets are being hashed gives those
packets an undefined hash, so the key is written while the port is idle.

Top node registers
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - TIMEOUT
     - RW
     - 4,096
     - timeout limit in timebase cycles, bits [19:0]
   * - 0x001
     - TIMEBASE
     - RO
     - 0
     - timebase, bits [20:0]
   * - 0x010
     - IN_ORDER
     - RO
     - 0
     - descriptors delivered with status 0
   * - 0x011
     - STAGED
     - RO
     - 0
     - descriptors staged
   * - 0x012
     - LATE
     - RO
     - 0
     - status 1
   * - 0x013
     - DUPLICATE
     - RO
     - 0
     - status 2
   * - 0x014
     - BEYOND
     - RO
     - 0
     - status 3
   * - 0x015
     - SET_FULL
     - RO
     - 0
     - status 4
   * - 0x016
     - NO_CONTEXT
     - RO
     - 0
     - status 5
   * - 0x017
     - TIMEOUTS
     - RO
     - 0
     - descriptors released by the timeout scan

Counters count over all four banks, modulo 2^32. IN_ORDER counts released descriptors as
well, and TIMEOUTS counts every descriptor of a timeout run. Status 6 has no counter. Writes to
read-only registers are ignored.

Resets
------

``rst_n`` and ``ring_rst_n`` are independent. Each is asserted asynchronously and released
through one two-stage synchronizer at each level, so its effect starts within three cycles of
its own clock.

While ``rst_n`` is low, and during the 128-cycle flow-table clear that follows its release,
every ``rxN_tready`` and ``qmK_valid`` is 0. The first beat is transferred at the 131st rising
edge of ``clk`` that sees ``rst_n`` high. The reset discards every packet and descriptor in
flight, empties the FIFOs, frees every context and clears every flow entry, counter, key word
and TIMEOUT. The first beat accepted afterwards starts a new packet, so a sender that was in
the middle of a packet drops its remainder. Flows that were running are picked up again as new
flows (status 6). A ring access that is waiting for the core side completes after the clear,
and a write then lands in the freshly reset register. An access that the core side answered in
the last few cycles before the reset may also run once more after the clear, so its write may or
may not be found in the register afterwards. Its word comes back once either way, and the word
that the host sends next is carried out as sent. An access whose word has come back on
``ring_out`` by the third rising edge of ``clk`` after ``rst_n`` falls has ended and never runs
again, so a register that the reset clears holds its reset value after the clear (TIMEOUT,
written just before such a reset, reads 4,096 afterwards).

While ``ring_rst_n`` is low, every node's ring word register and holding register are
cleared and ``ring_out_ready`` is 0. An access in flight is lost and never comes back, so the
host sends it again once ``ring_out_ready`` is 1. The packet streams are not affected, and a
core-side access that had already started still completes. An access that waits for a core
side in reset has not started, so a ring reset loses it. ``ring_out_ready`` rises only when
every node is out of reset and no node still waits for the core side to finish an access
from before the reset, so the first word sent after it rises is handled normally.

Resources shared in one cycle
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - resource
     - outcome when requests meet
   * - indirection word
     - the lookup goes first, and a ring access takes the next free cycle. A lookup meeting a
       write of its word gets the old or the new entry.
   * - port queues
     - a partition's descriptors of one bank reach the bank in the order the port took their
       packets. Descriptors of different banks can pass each other.
   * - bank arbiter
     - round robin over the four ports, so a waiting port is served within four turns. A drain
       run keeps its place, and a descriptor taken during the run is handled after it.
   * - flow set
     - descriptors of one set are handled in arbiter order, each seeing the state that the one
       before it left, including a drain run.
   * - context
     - staging, gap fill, drain and timeout on one context are handled in the bank's order. A
       timeout drain comes between two descriptors, at a point that is free.
   * - slot
     - a slot holds one descriptor. A second descriptor with the same number is a duplicate
       and leaves at once.
   * - context store of a bank pair
     - both banks of a pair can need the store in one cycle. One waits a cycle, and which one
       is free. The result is as if the two were handled in either order.
   * - output stream
     - the two banks of a stream take turns, and the order between them is free.
   * - ring holding register
     - one access at a time. A word sent before the previous one returned is a host error,
       and its outcome is undefined.

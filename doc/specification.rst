Specification
=============

Kafue-RSS is the receive flow-steering and reorder unit of a four-port 200GbE data processing
unit. It takes the four receive streams from the MAC, hashes each packet's TCP/UDP tuple with
the Toeplitz hash of receive-side scaling, picks a queue from an indirection table, and hands
128-bit descriptors to the queue manager. A sender sprays the packets of one flow over all four
ports, so the block puts each flow's descriptors back in sequence order before they leave. It
is built on ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with a timing set-up for
ten years of life at 100 C junction.

What is seen at the pins and registers is defined in the Interface, which is the contract for
the RTL, the testbench and the models. The bank pipeline is described cycle by cycle in the
Bank pipeline.

Data flow
---------

A packet enters one of the four ports as AXI4-Stream beats of 256 bits. The port partition
registers every beat at its pins. The parser follows the Ethernet header through up to two
VLAN tags into IPv4 (with options) or IPv6 (without extension headers) and aligns the tuple
into a 288-bit register. The hash unit folds ``HASH_WIDTH`` tuple bits a cycle into a 32-bit
accumulator, using the matching 175-bit window of the key (``HASH_WIDTH`` + 31 bits). The key
sits in core-clock registers with one window selected ahead of each pass, so no multiplexer
stands in front of the AND-XOR trees. The queue lookup reads the indirection table, and the
descriptor is written into the port's descriptor queue of its bank, which the descriptor
bypasses when that queue is empty. Beats after the tuple are accepted and dropped, since the packet body is already
in the buffer that ``tuser`` names.

The partition sends a descriptor only with a credit of its bank, which hash[1:0] selects, and
at the top it lands in one of two entries that its port has for that bank, so a descriptor whose
bank is busy never holds back one for another bank. A round-robin arbiter in front of every bank
chooses among the four ports' landing entries, and each grant returns a credit. The bank reads the flow's set, compares the sequence number
with the flow's expected number, and then either delivers the descriptor, stages it in a slot
of the flow's reorder context, or drains staged descriptors behind it. Banks 0 and 1 share
context store 0 and leave on ``qm0``, and banks 2 and 3 share context store 1 and leave on
``qm1``. Each output merges its two banks round robin behind four-entry bank output FIFOs.

For example, take a flow whose expected number is 100, sprayed round robin with port 0 late.
101, 102 and 103 arrive first and are staged in slots 5, 6 and 7 of the flow's context. When
100 arrives it is delivered, the bank drains 101 to 103 behind it in one run, and the expected
number becomes 104. The run writes 104 into the flow entry in its first cycle. A descriptor of
the same flow right behind 100 waits before the compare until that write is made, so it meets the
expected number 104. The outcome of every case (late, duplicate, beyond the window, full set, no
free context, new flow, timeout) is given in the Interface, section Flow tracking.

Levels and units
----------------

The design has two levels. ``rss_port`` is a hardened partition placed four times, and
``rss_top`` holds the four copies, the banks and the outputs.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 60

   * - level
     - instances
     - macros
     - units
   * - ``rss_port``
     - ``u_port0`` to ``u_port3``
     - 3
     - ``rx_parser``, ``toeplitz_hash``, ``queue_lookup``, ``desc_fifo``, ``ring_node``,
       reset and clock-gate wrappers
   * - ``rss_top``
     - one
     - 14
     - ``bank_xbar``, four ``flow_bank``, two ``context_store``, two ``qm_merge``,
       ``ring_node``, reset and clock-gate wrappers

The plan put the whole block at about 105,000 placed cells and 26 macros, with 22,000 cells in
each partition and 17,000 in the top's own logic. ``HASH_WIDTH`` is a parameter of ``rss_port``
with the values 96, 144 or 288. An IPv6 tuple of 288 bits takes 288 / ``HASH_WIDTH`` passes and
an IPv4 tuple of 96 bits takes one. It moves the partition's size more than anything else, so
it was set once at the first synthesis, which ran the flow's Yosys script at all three widths
against the ASAP7 LVT Liberty at SS.

.. list-table:: rss_port at each hash width (first synthesis)
   :header-rows: 1

   * - ``HASH_WIDTH``
     - cells without buffers and ties
     - cells in total
   * - 96
     - 13,947
     - 15,316
   * - 144
     - 17,057
     - 18,739
   * - 288
     - 25,646
     - 28,346

``HASH_WIDTH`` stays at 144. The partition's size of about 22,000 cells is a count of placed
cells, and placed cells include buffers, so it is compared with the total. There 144 is nearest
(3,261 short, against 6,346 over at 288). Counted without buffers and ties, 288 would be nearer
(3,646 over against 4,943 short). The value is a default in the RTL, never overridden from the
top.

.. list-table:: Size at plan and at the first synthesis
   :header-rows: 1

   * - level
     - plan
     - cells without buffers and ties
     - cells in total
     - flops
   * - ``rss_port`` (``HASH_WIDTH`` 144)
     - 22,000
     - 17,057
     - 18,739
     - 2,665
   * - ``rss_top``, own logic
     - 17,000
     - 35,036
     - 37,757
     - 9,687

The top's own logic is about twice the plan's figure, and nothing was added to reach a size. The
four banks with a two-stage compare, the crossbar's landing entries, the output FIFOs and the
counters make it up. With four partitions the block synthesizes to about 112,700 cells before
placement.

Memories
--------

Every macro is an ASAP7 fakeram view behind a wrapper module. Their Liberty is typical only,
so every timing figure through a macro is an estimate. The kit's models of the register files
have the wrong ports, so the project has its own behavioural model of each macro type, written
from the LEF pins and the Liberty. A model returns X for a read of a word written in the same
cycle, and read data is X after a cycle without a read, so the testbench catches any design
that relies on either.

.. list-table::
   :header-rows: 1
   :widths: 16 20 7 12 10 35

   * - use
     - view
     - ports
     - count
     - level
     - contents
   * - indirection table
     - ``fakeram7_256x32``
     - 1RW
     - 1 per partition
     - ``rss_port``
     - 512 queue entries of 16 bits, two a word
   * - descriptor FIFO
     - ``fakeregfile_128x64``
     - 1R1W
     - 2 per partition
     - ``rss_port``
     - four queues of 32 descriptors, one for each bank, bits [63:0] in one macro and [127:64]
       in the other
   * - flow table
     - ``fakeregfile_128x64``
     - 1R1W
     - 2 per bank, 8
     - ``rss_top``
     - 512 flows per bank as 256 two-way sets, one set a word
   * - descriptor slots
     - ``fakeram_256x128``
     - 1RW
     - 1 per bank, 4
     - ``rss_top``
     - 16 contexts of 16 slots per bank, one descriptor a word
   * - reorder contexts
     - ``fakeregfile_32x46``
     - 1R1W
     - 1 per bank pair, 2
     - ``rss_top``
     - 16 contexts of each of the pair's two banks

The total is 4 x 3 + 14 = 26 macros. The descriptor FIFO's 128 entries form four queues of 32,
one for each bank, so that a busy bank never holds back another bank's descriptors (Throughput,
Crossbar). A port whose packets all go to one bank therefore holds at most 23 descriptors before
``rx_tready`` falls, where a single queue of 128 held 120. Under the workload each bank takes a
quarter of a port's packets, and the four queues hold about 90. Their addresses and words are
laid out as follows.

.. list-table::
   :header-rows: 1

   * - memory
     - address
     - word
   * - indirection table
     - hash[8:1]
     - entry 2n in [15:0], 2n + 1 in [31:16], half chosen by hash[0]
   * - descriptor FIFO
     - {bank, queue pointer[4:0]}
     - descriptor bits [63:0] in one macro, [121:64] in the other
   * - flow table
     - macro hash[9], word hash[8:2]
     - way 0 in [31:0], way 1 in [63:32], always written as a whole word
   * - descriptor slots
     - {context, sequence[3:0]}
     - the descriptor as it will leave, bits [121:0]
   * - reorder contexts
     - {bank within the pair, context}
     - see below

.. list-table:: Flow entry, 32 bits
   :header-rows: 1

   * - bits
     - field
   * - [31]
     - valid
   * - [30:21]
     - tag, hash[19:10]
   * - [20:5]
     - expected sequence number
   * - [4]
     - context active
   * - [3:0]
     - context index

.. list-table:: Context word, 46 bits
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - bitmap, bit n set while slot n holds a descriptor
   * - [23:16]
     - set of the flow that owns the context
   * - [24]
     - way of that flow
   * - [45:25]
     - timestamp, the timebase when the present oldest gap became the oldest

The descriptor slots and the context store are never cleared, because a context always starts
from an allocation and the masks of active contexts reset to 0.

Pipeline and latency
--------------------

An in-order descriptor must leave at most 18 cycles after the last tuple beat of its packet
arrives, when nothing else contends for its bank. It takes 16, and the ``latency`` run of the
testbench measures 16.

.. list-table::
   :header-rows: 1

   * - cycle
     - level
     - step
   * - 0
     - pins
     - last tuple beat at the ``rx`` pins
   * - 1
     - ``rss_port``
     - beat register
   * - 2
     - ``rss_port``
     - tuple aligned
   * - 3 to 4
     - ``rss_port``
     - hash passes (two for IPv6 at ``HASH_WIDTH`` 144)
   * - 5
     - ``rss_port``
     - hash register, table address
   * - 6
     - ``rss_port``
     - table read
   * - 7
     - ``rss_port``
     - descriptor built, FIFO bypass
   * - 8
     - ``rss_port``
     - partition output register
   * - 9
     - ``rss_top``
     - landing entry of the descriptor's bank
   * - 10
     - ``rss_top``
     - bank input register after arbitration
   * - 11
     - ``rss_top``
     - flow set read
   * - 12
     - ``rss_top``
     - compare, first half (CA): tag match, sequence ranges, context read request
   * - 13
     - ``rss_top``
     - compare, second half (CB): classification and flow-table write
   * - 14
     - ``rss_top``
     - context stage (CTX), deciding from flops
   * - 15
     - ``rss_top``
     - bank output FIFO
   * - 16
     - ``rss_top``
     - ``qm`` output register, descriptor at the pins

The plan had the compare and update as one stage and needed 15 cycles. That stage did not meet
timing at placement (run record Compare stage of the banks), so the compare was split into CA
and CB, which took one of the three spare cycles. Two cycles remain spare, and every stage added
later is taken from them.

The flow macro's read data is registered into a set word, and every write to that set made while
the item waits is forwarded into it, so CA and CB work from flops with no bypass in front of
them. A 1R1W read of a word written in the same cycle is undefined in both halves, so the set
word takes the last write in place of such a read. A descriptor that follows an older item of
its own set waits before the compare while that item may still write the flow entry (the
same-set hold, given in the Bank pipeline as its CA and RD hazards). Behind a descriptor the
hold normally lasts one cycle. Behind a drain run it lasts until the run has started, because a
run commits its flow entry in its first cycle. The Bank pipeline gives every stage, bypass and
hold.

Throughput
----------

A minimum frame takes 64 bytes plus 8 of preamble and 12 of inter-frame gap, 84 bytes or 672
bits on the wire, which is 3.36 ns at 200 Gb/s. At 1.0 GHz a port must therefore take one
packet every 3.36 cycles. A partition takes one beat a cycle (256 Gb/s, two beats for a
minimum frame) and hashes one packet every 288 / ``HASH_WIDTH`` cycles, which is 2 at the chosen
width of 144 and would be 3 at the smallest, so the ports keep up in both cases. At full load
the four ports offer 4 / 3.36 = 1.19 descriptors per cycle to the banks, 0.595 to each bank
pair, and each output stream takes one descriptor a cycle.

Bank capacity
~~~~~~~~~~~~~

A bank takes one descriptor or command a cycle, and every staged descriptor costs a second
cycle when it drains. A drain run costs nothing to start, because its first slot is read in the
trigger's own context-stage cycle. Two more costs come from the pipeline. A context read that
loses the context store's read port to the other bank of the pair, or to the forced scan read,
costs a cycle, and so does a descriptor that waits before the compare on an older item of its
own set (the same-set hold). The capacity of one bank is then

    C = 1 / (1 + s + r + h)

descriptors per cycle, where s is the staged share, r the share of lost context reads and h the
share of same-set holds. A hold behind a drain run overlaps the run's drain cycles and is
counted once. Descriptors of different flows in different sets never wait on each other, so h
is near 0 when a bank interleaves many flows, and it is 1 for a single flow that arrives back to
back in order.

.. list-table::
   :header-rows: 1

   * - staged share s
     - 0
     - 0.25
     - 0.5
     - 0.75
   * - C with r = h = 0
     - 1.00
     - 0.80
     - 0.67
     - 0.57
   * - C with r = 0, h = 1
     - 0.50
     - 0.44
     - 0.40
     - 0.36

One bank driven to saturation in RTL simulation takes 0.978 descriptors a cycle with 16 flows in
order, 0.656 with half of them staged, 0.568 with three in four staged and 0.495 for one flow in
order, each within 2.5% of the formula (Bank pipeline, Capacity).

A flow sprayed round robin with one port late is the planned worst case. Of every four
descriptors, three are staged and the fourth fills the gap and drains them in one run, so
s = 0.75. Among many interleaved flows h is near 0 and C = 4 / 7 = 0.57. Against the full load
of 1.19 that is 48% of all traffic, and less once reads are lost, so no single bank can carry
half the load of skewed flows. A single flow that its bank must order alone also meets
same-set holds and reaches only 0.4 to 0.5 a cycle (Bank pipeline, Capacity). Beyond and
timeout drains take three and two or three cycles more than their runs, and they are rare under
the workload.

Budget per bank pair
~~~~~~~~~~~~~~~~~~~~

The two banks of a pair share one context store and one output stream. The store has one read
port and one write port. A descriptor reads its flow's context at most once, with the request
issued from CA, and only when the flow has a context. A drain run reads nothing, because it keeps
the word that its trigger read, and it writes the context back once, at its start. Staging writes
the context once. The scan takes one forced read in 64 cycles and otherwise only free cycles.

The rate r follows from the other bank's load. At the workload's equal split each bank carries
1.19 / 4 = 0.30 descriptors per cycle, so a context read meets one of the other bank in at most
0.30 of cycles and loses half of those to the alternation. With the forced scan read, r is at
most 0.15 + 1/64 = 0.17 (estimate). A same-set hold needs the item one stage ahead to be of the
same set and to write its flow entry. With 16 flows at equal rates in a bank that is about one
item in 16, so h is about 0.06 (estimate).

.. list-table:: Full load, one port late on every flow
   :header-rows: 1

   * - resource of a bank pair
     - capacity per cycle
     - demand per cycle
   * - bank cycles, each bank
     - 1
     - 0.30 x (1 + 0.75 + 0.17 + 0.06) = 0.59
   * - context store read port
     - 1
     - 0.595 + 1/64 = 0.61
   * - context store write port
     - 1
     - 0.595 at most
   * - output stream
     - 1
     - 0.595

Every resource keeps at least 39% in hand. The store needs the most care. If each drained slot
passed through the context stage again, four descriptors would make seven reads, 0.595 x 7/4 =
1.04 per cycle against the port's 1.00 before the scan, and the ports would fall below 200
Gb/s. Reading once per run would need 5/4 of the load, 0.74 per cycle. The Bank pipeline keeps
the trigger's word for the run, so the store sees one read per descriptor at most.

Crossbar
~~~~~~~~

The budget above counts a bank's load over many cycles, so it holds only if a bank can work
whenever it has a descriptor waiting, whatever the order of banks along the ports. Under the
workload every port carries each flow once in 64 frames. The worst order puts a bank's 16 flows
in a row on every port, with the ports in step: 16 frames of bank 0, then 16 of bank 1, of bank 2
and of bank 3. Where the order changes between rounds, a round that ends with one bank's flows
can be followed by one that begins with them, so the longest run of one bank is 32 frames.

During a run of 16 (53.8 cycles) the three on-time ports offer 48 descriptors to one bank and the
late port, about ten frames behind, six more. That is 1.0 a cycle against the bank's capacity
of 0.57, so about 23 descriptors wait by the end of the run. A crossbar that offered each port's
oldest descriptor, or held a port until its bank had taken most of a run, would keep the other
three banks waiting with it. The ports would then move through their runs on one bank together,
and the block could take little more than one descriptor a cycle, against the 1.19 offered.

Each partition therefore keeps a queue of 32 entries for every bank and sends a descriptor only
with a credit of its bank. The top has two landing entries for each port and bank, and each
grant returns the credit. The descriptors that wait for a busy bank stay in their ports' queues
of that bank, while the ports go on sending the next bank's descriptors from their other queues.
A credit's round trip is five cycles, so one port can send 0.4 descriptors a cycle to one bank.
Over a round of 64 frames a port (215 cycles) each bank carries 64 descriptors, 0.30 a cycle,
which is the load in the table above.

.. list-table:: Crossbar, runs of one bank with one port late
   :header-rows: 1

   * - resource
     - capacity
     - demand
   * - one bank, over a round
     - 0.57 per cycle
     - 64 / 215 = 0.30 per cycle
   * - a port's credits of one bank
     - 0.4 per cycle
     - one descriptor in 3.36 cycles, 0.30 per cycle
   * - a port's queue of one bank, run of 16
     - 23 entries before ``rx_tready`` falls, less the packets being parsed (about 21)
     - about 8 waiting at the end of the run
   * - a port's queue of one bank, run of 32
     - about 21 entries
     - about 17 (107.5 cycles, 118 offered, 61 taken)

The ``skewed_spray`` bench run measures this order first, with runs of 16 and one port late. From
reset, with one port 241 cycles late and no refusal, every port holds 200 Gb/s over ten windows of
2,016 cycles. After a refusal of 1,200 cycles with one port 250 cycles late, the backlog is gone
1,522 cycles later, and every port then takes 200 Gb/s (1.19 descriptors a cycle). The run then
rotates the same flows over the ports so that every port carries runs of four, and recovers from
a refusal of 1,000 cycles in 1,088 cycles. Offered at the ports' full rate with one port 90 cycles
late, the block takes 2.0 descriptors a cycle, and the slowest port 336 Gb/s, which is the
partitions' own hash rate.

Workload
~~~~~~~~

The ``workload`` run uses 64 flows, 16 in each bank, with no set holding three. The count
follows from the bank.

- Each bank has 16 contexts. A flow sprayed with one port late keeps a context most of the
  time, so 16 flows is the most that a bank can order at once without a descriptor leaving
  with status 5 (no context).
- With 16 flows in every bank at equal rates, each bank carries a quarter of the load, which is
  the budget above, and h stays near 0. With 4 or 8 flows a bank often carries more than the
  48% that its capacity allows, few flows raise h, and the ports back up.
- A set holds two flows. A third flow in a set whose two flows both have a context is
  delivered unordered with status 4, and a third flow that replaces an idle one leaves that
  flow to be picked up again with status 6. The testbench therefore chooses tuples whose
  hashes put at most two flows in any set.

Four banks of 16 flows give the 64.

The run first offers minimum frames at 200 Gb/s on every port with cross-port skew, and then as
fast as each port takes them, and measures the second phase over a 2,000-cycle window. There
every port took a frame every 2 cycles, the partition's hash rate at ``HASH_WIDTH`` 144, or
1,000 frames in the window. ``port_gbps_min`` counts, for the slowest port, the frames whose
descriptors also left within the window, and the run measured 332 Gb/s with about 36% of the
descriptors staged. The banks therefore keep up with the ports' own limit, which is 1.68 times
the required rate. At that limit the four ports offer 2.0 descriptors a cycle, so each output
stream carries close to its full rate of one a cycle, and each bank 0.5. With s = 0.36, r at most
0.5 / 2 + 1/64 = 0.27 and h about 0.06 (estimates), a bank's capacity is at least
1 / 1.69 = 0.59.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period in ``func``
     - period in ``shift``
     - use
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - core
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - 10 ns
     - configuration ring, asynchronous to ``clk``

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks. The only crossings between
the clocks are in the ring nodes. A ring access waits in a ring-domain holding register and
crosses to the core by a request and acknowledge handshake through two-flop synchronizers, so
the configuration registers and the indirection table live in the core domain. The core side
copies the word into its own request register when it starts an access and never reads the
holding register again during it. Its busy flag returns through a third synchronizer, so after a
ring reset the node keeps ``ring_out_ready`` low until an access started before the reset has
finished. Each word that a node takes flips a phase bit that travels with the request, and the
acknowledge returns the phase of the access that it ends. A core reset can cut an acknowledge short after the ring side
has seen it, and the core side then runs the access again after the clear. That second
acknowledge carries the old phase, so it never answers the host's next word.

The core clock enters on the west edge at the height of the band's south edge, 94.7 um above the
south edge of the die. Its trunk runs east on M6 to the centre of the row of partitions and
splits in a balanced tree to the four partition clock pins on their north edges. The top
balances its own flops and macros to the partitions' measured insertion. A macro clock pin loads
25 fF, about fifty flop clock pins, so every macro has a leaf buffer of its own within a few um
of its clock pins (a BUFx12 for each pin, or a BUFx24 for a register file's pair), balanced as
one more sink of the register tree. Clock gates are instances of the ``clock_gate`` wrapper
around the ICG cell, with its test enable driven by ``scan_en``.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are active low and
asserted asynchronously at the pins. Each enters one ``reset_sync`` (two plain flops) at each
level, and every other flop resets synchronously from its output, because ASAP7 has no scan flop
with an asynchronous reset. After ``rst_n`` is released, each bank clears its flow table by
writing one word of both its flow macros a cycle, which takes 128 cycles, and the ports accept
nothing until it ends. The ring carries a ready bit beside its words, the AND of every node's
synchronized reset, which leaves the block as ``ring_out_ready``. The host sends a word only
while it is 1.
What each reset does alone, in mid-traffic, and what the first access after it sees, is given
in the Interface, section Resets.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``clk``
     - ``ring_clk``
     - what is timed
   * - ``func``
     - 0
     - 1.0 GHz
     - 100 MHz
     - every path, the port budgets, and a bound on the ring crossings
   * - ``shift``
     - 1
     - 100 MHz
     - 100 MHz
     - the scan chains and the clock gates' test enable

Each level has one SDC per mode, arranged by clock and then by interface.

Scan
----

The design has full scan. Flops are mapped to plain flops at synthesis and swapped to SDFH
scan flops by a project script after floorplanning, and chains are stitched by location after
global placement. Each level has eight chains of its own. Chain 7 holds the ``ring_clk`` flops
and chains 0 to 6 the ``clk`` flops, so no chain changes clock. No chain ends on the first stage
of a synchronizer. The top joins its own segment of chain k, then that of partitions 0, 1, 2
and 3 in turn, from ``scan_in[k]`` to ``scan_out[k]``, with a lockup latch (DLLx1) at each
crossing between levels. SDFH has an inverting output only, so a chain can invert, and the
scan shift simulation takes each chain's polarity from the netlist. At first placement the
flops of both levels are swapped (2,665 in a partition and 9,687 in the top), and the chains
are not stitched yet.

Long-life set-up
----------------

A build script derives the set-up from the installed kit and only tightens it.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - made of
   * - late derate, cells
     - 1.09
     - 5% OCV and 4% aging
   * - late derate, macros with a typical view only
     - 1.14
     - 10% and 4% aging
   * - early derate, cells
     - 0.95
     - 5% OCV
   * - early derate, macros
     - 0.90
     - 10%
   * - net derate
     - 5% early and late
     -
   * - maximum transition
     - 45 ps on clock nets, 90 ps on data nets
     -
   * - clock layers
     - M5 and M6 in a partition, M6 and M7 at the top, for at least 90% of the length of
       clock nets above the final buffer level
     -

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers. At the block's pins they
are 400 ps for the receive streams, 500 ps for the descriptor streams to the queue manager and
4.5 ns against ``ring_clk`` for the ring, in ``func``. The partition boundary is one core cycle
split between the levels, as derived below. Each level's SDC states its share as the delay
outside its pins. Ring pins and the pins of chain 7 count against ``ring_clk``, every other
clocked pin against ``clk``.

.. list-table:: Delay outside the pins, by level and mode
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - pins
     - ``rss_port``, ``func``
     - ``rss_port``, ``shift``
     - ``rss_top``, ``func``
     - ``rss_top``, ``shift``
   * - ``rx`` inputs and ``tready``
     - 500 ps
     - 5.5 ns
     - 400 ps
     - 4.5 ns
   * - ``desc_data``, ``desc_valid``
     - 620 ps
     - 5.5 ns
     -
     -
   * - ``desc_credit``
     - 400 ps
     - 5.5 ns
     -
     -
   * - ``port_id``
     - 10 ps
     - 5.5 ns
     -
     -
   * - ``qm*`` outputs and ``qm*_ready``
     -
     -
     - 500 ps
     - 4.5 ns
   * - ring pins, ``scan_in[7]``, ``scan_out[7]``
     - 5.5 ns
     - 5.5 ns
     - 4.5 ns
     - 4.5 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 500 ps
     - 5.5 ns
     - 400 ps
     - 4.5 ns
   * - ``scan_en``
     - held at 0
     - held at 1
     - held at 0
     - held at 1

Partition boundary
~~~~~~~~~~~~~~~~~~

The partition output register (cycle 8) drives ``desc_data`` and ``desc_valid`` straight to
the top's landing entries (cycle 9), through nothing but the entries' input multiplexer. Bits
[65:64] of ``desc_data`` also choose the bank whose count takes the descriptor, but they reach
no clock-gate enable, because an arriving descriptor is written into every entry of its port
that can take it. ``desc_credit`` comes back from the top's credit flops. Each of these is a
one-cycle path between two levels, and its 1,000 ps is split as below. The skew term is the
block's skew limit, since the two registers are on different levels' trees.

.. list-table::
   :header-rows: 1

   * - share of the cycle
     - ``desc_data``, ``desc_valid``
     - ``desc_credit``
   * - driving level, register clock pin to the boundary pin
     - 350 ps (partition)
     - 300 ps (top)
   * - receiving level, boundary pin to the register, setup included
     - 520 ps (top)
     - 570 ps (partition)
   * - skew between the levels' registers
     - 100 ps
     - 100 ps
   * - setup uncertainty
     - 30 ps
     - 30 ps

The descriptor's receiving side gets the larger share because its 130 wires end on registers
spread along the strip among the crossbar buses. ``desc_credit`` ends on the partition's credit
counts. The partition's SDC therefore sets 620 ps outside ``desc_data`` and ``desc_valid`` (the
top's 520 ps and the skew) and 400 ps outside ``desc_credit`` (the top's 300 ps and the skew).
The top is timed through the partition's Liberty, and the flat timing script checks each path
end to end on both netlists with their parasitics.

The ``rx`` pins of the top reach the partition's ``rx_`` pins through the top's port buffers in
the strip below the partitions. The top keeps 100 ps of the 400 ps port budget for them, which
gives the partition 500 ps on its ``rx_`` inputs and on ``rx_tready``. Both levels count from
the same beat registers, so no skew term enters. ``port_id`` is tied at the top and settles long
before any clock edge, so it takes only a token 10 ps.

Each ring node registers its word, so a ring hop is one ``ring_clk`` cycle of 10 ns. A
partition's ring pins see 5.5 ns outside, so each side of a hop stays within 4.5 ns and about
1 ns is left for the channel, skew and uncertainty. This matches the top's pins, where the host
takes 4.5 ns outside and the top keeps up to 1 ns of route to partition 0. In ``shift`` both
clocks run at 100 MHz, and every clocked pin takes the same split as the ring: 4.5 ns outside
the top, and 5.5 ns outside a partition, of which the top or the next partition takes up to
1 ns. The lockup latches give the hold margin between levels.

The resets are asynchronous at the pins and have no port budget. A release must reach the
top's synchronizer and every partition's ``rst_n`` and ``ring_rst_n`` pins within 600 ps, and a
partition's synchronizer within 400 ps of its pin, so it reaches every synchronizer of the block
within one core period.

Timing at placement
~~~~~~~~~~~~~~~~~~~

Both levels were timed after placement at SS in ``func`` with the long-life derates, ideal
clocks and ``scan_en`` held at 0 (first placement). Paths through the macros use their
typical-only views, and the top sees each partition through the Liberty abstract of its placed
database, so every figure below is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rss_port``
     - ``rss_top``
   * - worst slack, ``scan_en`` at 0
     - +71.1 ps
     - +60.6 ps
   * - worst path
     - ``desc_ready`` into the FIFO count
     - ``qm1_ready`` into an output FIFO count
   * - worst slack, ``scan_en`` free
     - -30 ps
     - -0.6 ps

Both worst paths start at an input port and use the share of the cycle that the budgets above
leave inside the level. No path through the banks is within 115 ps of failing. The closest
ends at the flow macro's write data, which CB and a drain run's commit drive, with 116 ps.

The flow leaves ``scan_en`` free while it places and repairs, so that hold repair also sees the
shift paths. ``scan_en`` then gets 550 ps outside a partition and 400 ps outside the top. Timed
at 1 GHz in that setting, the paths from ``scan_en`` to the SE pins of the scan flops miss by 30
ps in ``rss_port`` and by 0.6 ps in ``rss_top``. Those paths are not timed in ``func``, where
``scan_en`` is held at 0, and they have a 10 ns cycle in ``shift``, so neither miss is a
functional failure.

Clock tree
~~~~~~~~~~

A partition's tree is built by the tree builder from its clock pin on the north edge, with the
trunk on M5 and M6 and the leaves on every signal layer. At the top each clock is designed as one
trunk with the partitions' feed and the own tree behind it, all of them in the band or its
channels:

- The trunk runs from a root buffer beside the clock pin along the band's south edge to the
  feed's branch point above the middle of the partitions' clock pins, about 212 um for ``clk``
  (pin 94.7 um above the south edge) and 158 um for ``ring_clk``. It has a BUFx24 repeater
  every 55 um at most. The root and repeaters of the ``clk`` trunk are SLVT, since every sink of
  both levels lies behind them, and take about 19 ps off the insertion at SS. The tree builder's own repair of long clock wires had put five signal
  buffers (BUFx4f and BUFx6f) on this path, a stage every 38 um. They are taken off after the
  tree is built, and the tree stage stops if a clock pin drives anything but its trunk's root.
- The partitions' feed starts with a buffer at the trunk's end. Equal runs lead east and west to
  a buffer above each pair of partitions, and from there a run of its own leads to a leaf buffer
  beside each partition's clock pin, with as many repeaters as the pair's longer run. One net to
  both leaves of a pair had its Steiner point inside a partition and left 149 ps of slew at a
  leaf input. The pairs' runs are equally long, since the row is symmetric about its centre.
- The own tree's roots hang on the trunk's end, each through a run of its own. Below them the
  tree builder builds the tree with clusters of at most 12 sinks within 30 um, and each macro
  has a leaf buffer of its own.
- The port registers' feed takes the two output gates of the ``qm0_`` and ``qm1_`` interfaces,
  and the leaf buffers of the other port registers, off the own tree. It taps the last net that
  both gates' branches share, and equal runs lead from a buffer midway between the gates to a
  leaf beside each unit. Their registers then lie within sign-off's port skew bar of 30 ps of
  their mean, which a shared tree left 85 ps apart after routing.
- Each unit of the own tree (a clock gate with its subtree, or a leaf buffer of the ungated
  tree) is then moved or delayed, so that every unit's mean arrival lies within 10 ps of the
  upper quartile of all units. A late unit moves to a tap up its own branch or to the input of
  any buffer of its clock's tree within 150 um, whichever comes nearest its target, with a run
  of the trunk's repeaters to the unit. Every lockup latch farther than 30 um from its driver
  first gets a run of its own from the trunk's end and a leaf buffer, so that it is balanced as
  a unit. Before this, ``u_port0``'s ``clk`` lockups stayed 83 ps after the target, and the ring
  clock's lockups up to 120 ps after its other sinks.
- A macro's buffer taps a leaf net within 50 um of it, and the macro's unit is balanced to 20 ps
  before the other units, within 10 ps, or the tree stage fails. A delay buffer moves a macro by
  more than that window, so a macro left outside it tries every pair of sizes for its own buffer
  and the delay buffer ahead of it, and an early macro one more delay buffer. Every macro input needs about 50 ps of hold at each corner. With no
  lead, eight of the 14 macros were clocked 10 to 49 ps after the flops that launch into them.
  A lead of 40 ps took the macro pins that fail hold before repair from 1,188 to 562, but it
  put the macros 70 ps below the own sinks' median after routing, which alone is more than the
  skew left for the own tree. With 20 ps and the rest of this plan, 583 macro pins fail hold
  before repair (562 with 40 ps and the earlier tree), and setup at SS after the clock stage's
  repair is -78.7 ps against -92.4 ps.

Every trunk and feed net has a rule of double spacing on M6 and M7 at the layers' own width.
The kit's deck forbids a width that is an even multiple of the minimum on these layers (M6.W.3,
M7.W.3), and the next legal width, five times the minimum, would take five tracks. The units'
short delay nets keep the default rule.

The feed is balanced at SS against the partition's routed clock report. Delay buffers go in
front of whichever side arrives early, at the trunk's end, one at a time while each brings the
gap nearer zero. On the own side the first one drives every own root and is a BUFx12. The target
is the own sinks' mean 5 ps before the partitions' mean. With layers assigned by resistance, the
own sinks move about 27 ps later against the partitions from the tree stage to global route, and
on the release run they moved about 15 ps earlier again from global route to the extraction, so
the two drifts nearly cancel. An aim of 30 ps, fitted to the release run's route without
resistance-aware layers, left the own sinks 10.7 ps before the partitions at global route.

The budget is in late arrival at SS on the routed, extracted block timed flat, with each
partition copy on its own parasitics, which is how the flat timing check reads it. Skew is the
spread of the sinks' mid arrivals (early and late averaged), macros and lockup latches included.
The routed column is the release run of 667b1cd. The tree-stage figures are placement
estimates of the tree stage of this plan on the stitched top of dd05127.

.. list-table:: Clock budget of ``clk`` at SS
   :header-rows: 1
   :widths: 34 9 15 18 24

   * - segment
     - limit
     - plan, routed
     - tree stage, this plan
     - routed, release run
   * - block pin to the trunk's end
     -
     - 135 ps
     - 145 ps
     - 145.5 ps to the feed's centre, which started at the pin
   * - trunk's end to a partition clock pin
     -
     - 150 ps
     - 166 ps, pins at 310.5 to 311.9 ps
     - 163.6 ps from the centre
   * - partition pin to its latest sink
     - 350 ps
     - 262 ps
     - 283.6 ps, the partition's own report
     - 260.0 ps
   * - latest partition sink
     - 590 ps
     - 547 ps
     - 595.5 ps
     - 569.1 ps
   * - own sinks' mean against the partitions' (mid arrival)
     -
     - equal
     - 37.7 ps before them, aimed at 30 ps
     - 26.4 ps after them
   * - own sinks, about their mean (mid arrival)
     -
     - -40 to +40 ps
     - unit means 455.5 to 504.7 ps, macros 20 ps ahead
     - -82 to +39 ps
   * - insertion, block pin to any sink
     - 590 ps
     - 565 ps
     - 557.6 ps at the own sinks
     - 615.1 ps
   * - skew across the block
     - 100 ps
     - 85 ps
     -
     - 121.2 ps
   * - skew in a partition
     - 80 ps
     - 50 ps
     -
     - 51.5 ps, the partition's own report
   * - clock transition at any pin of a clock network, at SS and FF
     - 45 ps
     - 40 ps at the tree stage on placement estimates, 42 ps above the leaves at global route
       and on the extraction
     -
     -

The trunk, the feed and the partition's inside give 547 ps at the latest partition sink, 43 ps
under the limit. The partitions' sinks then have mid arrivals of about 452 to 503 ps (the pin at
about 262 ps, and 189.5 to 240.9 ps inside on the release run), with their mean near 478 ps. The
own sinks meet that mean after routing and must stay within 40 ps of it, which gives 438 to
518 ps in mid arrival and at most about 555 ps late, since the late arrival is about 7% above the
mid arrival at this depth. Insertion is then planned at 565 ps, which keeps 25 ps of the 590 ps
limit, and skew at 80 to 85 ps, which keeps 15 ps of the 100 ps limit. On the release run the
own sinks spread from 82 ps below their mean (``drain_base[2]`` of bank 0, moved onto a split
leaf by the repair stage, and the macros 40 ps ahead) to 39 ps above it (bank 2's context flops,
behind a leaf net that the global route took around a slot macro, with 138.9 ps of transition at
its leaf buffer).

At global route this plan read 573.1 ps at the latest own sink of ``clk`` and 318.4 to 320.1 ps
at the partition pins, with the own sinks between 445.0 and 525.6 ps in mid arrival (one flop,
``drain_base[2]`` of bank 0, below 466.5 ps), against 692.4 ps and 367.9 to 369.5 ps with the
earlier tree. Projected with the release run's ratios, that is about 546 ps of insertion and
83 ps of skew after routing, 103 ps with that flop, which the plan must still remove. The
30 ps aim of the balance also came from a route without resistance-aware layer assignment, and
with it the own sinks kept their place against the partitions at global route, so the aim is
now 5 ps. Routed and extracted with that aim in the clean builds of 8537fb9 and 63d1946, ``clk`` reads
578.9 ps of insertion and 73.7 ps of skew flat, worst of SS and FF, and ``ring_clk`` 469.1 and
43.4 ps, so the block keeps 11.1 ps of its insertion limit and 26.3 ps of its skew limit (the
seventh top pass read 582.1 and 78.3 ps). With the SLVT trunk, the build of ab4defb reads
548.1 ps of insertion and 67.6 ps of skew for ``clk`` and 462.7 and 48.5 ps for ``ring_clk``
(run record Clean build of ab4defb).

.. list-table:: Clock budget of ``ring_clk`` at SS
   :header-rows: 1
   :widths: 34 9 15 18 24

   * - segment
     - limit
     - plan, routed
     - tree stage, this plan
     - routed, release run
   * - block pin to the trunk's end
     -
     - 100 ps
     - 108 ps
     - the feed started at the pin
   * - trunk's end to a partition ring clock pin
     -
     - 180 ps
     - 193 to 196 ps
     - 311.0 to 363.9 ps from the pin
   * - partition pin to its latest sink
     - 350 ps
     - 146 ps
     - 164.3 ps, the partition's own report
     - 145.5 ps
   * - insertion, block pin to any sink
     - 590 ps
     - 480 ps
     - 452.1 ps at the own sinks, 468.1 ps at the latest partition sink
     - 576.8 ps
   * - skew across the block
     - 100 ps
     - 70 ps
     -
     - 147.4 ps

The ring clock's own tree is shallow (108 sinks), so its own side is the early one and takes the
balance delay, 167 to 203 ps of it before the trunk was shared. Its skew on the release run came
from three of the four lockup latches (480.0 to 533.9 ps in mid arrival against 386.6 to 411.6 ps
for its other own sinks) and from ``u_port2``'s feed leaf (149.3 ps of transition), which the separate leaf
runs of each pair have since removed. With every lockup balanced as a unit, the own sinks lie
within about 25 ps of each other, and each partition's ring flops within 10 ps.

The routed clock nets grow. On the second top pass we compared each of the 11,559 clock input
pins' transition at SS in the placement estimate with the one on the extracted routed database.
The ratio has a median of 1.01 to 1.04 and a 90th percentile of 1.27 for pins estimated between
20 and 60 ps, but reaches 3.6 on a few long nets, such as the inputs of the leaf buffers below
bank 1's context clock gate (51 ps estimated, 182 ps extracted). A tree built to 45 ps in the
estimate would therefore leave about one pin in ten over the limit after routing, so the tree
should reach 35 ps (45 / 1.27) in the estimate. The tree builder takes no transition target, and
on the second pass 770 clock pins were over 40 ps in the estimate already. The repair stage on the routed database therefore measures every clock
leaf on the extracted parasitics and moves the far sinks of any leaf above 40 ps at SS or FF
onto a buffer of their own (40 ps keeps 5 ps under the 45 ps limit at TT, where sign-off reads
it, and a transition at TT was within 0.4% of the one at SS on every routed clock pin above
20 ps).

Above the leaves the tree stage holds every clock net to 40 ps in the estimate. A buffer on a
clock port's net that is over it moves towards the pin, since the SDC drives the port with a
small buffer. A buffer's clock net that is over it gets a clone of the buffer beside it, which
takes the loads on one side of the best cut, so that a gated clock's root reaches its far
level-4 buffers from two drivers. A buffer below one that splits waits for the next round, since
its clone would load the net being halved. A split that takes less than 1 ps off its worst load,
or that puts the net in front over 40 ps, is undone.

The estimate reads low on nets whose loads are many BUFx24 inputs, where the load and not the
wire sets the transition. One landing root with 16 such loads read 49 ps in it and 98 ps after
routing. Global route therefore splits again, in a session ahead of its repairs, every net above
the leaves whose worst load is over 42 ps on its parasitics: a copy of the driver beside it takes
the loads on one side of their median, and both halves keep their level of the tree. A clock
gate's net over 42 ps gets the next larger gate instead. The kit's ICGx2 needs about 70 ps to
drive 11.5 fF at SS, so a gated root with two BUFx24 behind it reads 47 to 50 ps, and ICGx4
takes that to about 30 ps. The extraction reads these pins at up to 1.06 times the global-route
estimate, so 42 ps keeps them under the limit. The repair stage makes the same split on the extraction. The flat timing check
then holds every pin of the clock networks, buffers and clock gates as well as sinks, to 45 ps
at SS and FF on the extraction.

Floorplan
---------

The partition core is sized from the first synthesis at the starting utilization of 52%:

    core area = (standard cells + taps + macros) / 0.52

The macros are one ``fakeram7_256x32`` (8.36 x 42.0 um) and two ``fakeregfile_128x64``
(8.36 x 33.6 um each), 913 um2 in all. The plan's bottom-up count of about 2,600 um2 of cells
gave a core of about 82 x 82 um. The floorplan script counts the synthesized netlist with every
flop at the size of its scan twin, 2,741 um2, and adds the 35 um2 of taps that it measures, which
gives a core of 84.24 x 84.24 um in a die of 88.56 x 88.56 um and a starting utilization of
52.0% (first placement). The core is square, because the band above the partitions is already
taller than it must be. This outline is frozen with the RTL, because the top and the chip are
planned around it. A later change of the partition's logic moves its utilization instead, and
the floorplan check holds that within one point of 52%. The ring node's phase bits brought the
scan-size count to 2,745 um2, which the frozen core still takes at 52.0%.

The four partitions stand in a row in R0 orientation, 6.144 um above the south edge, with 11.856
um channels between them and about 8 um at each end. The origins and the channels are rounded to
the 0.192 um grid of the M4 to M7 tracks, so the channels come out just under 12 um. The strip
below the row holds the top's port buffers. The band above the partitions holds the top and must
be at least 100 um tall, because the 84 um tall slot macros (``fakeram_256x128``, 16.72 x 84.0
um) keep their pin edge in the preferred direction and are never rotated. The die is then:

- width 8 + 4 x 88.56 + 3 x 11.856 + 8, rounded up to the track grid, 405.888 um,
- height half the width, 202.944 um, which is 6.144 + 88.56 + 108.24,

a 2:1 rectangle with a band of 108.2 um (first placement). The plan's estimate was 380 x 190 um.

.. list-table:: Pins of rss_top
   :header-rows: 1

   * - edge
     - pins
   * - south
     - ``rx0_`` to ``rx3_`` on M5 in port order from west to east, each under the matching pin
       of its partition
   * - north
     - ``qm0_`` over the west half, ``qm1_`` over the east half, on M7
   * - west
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``,
       ``ring_out_ready``, ``scan_en``, ``scan_in``, ``scan_out``, on M4

.. list-table:: Pins of rss_port
   :header-rows: 1

   * - edge
     - pins
   * - south
     - ``rx_``, on M5
   * - north
     - ``desc_data``, ``desc_valid``, ``desc_credit``, ``clk``, ``rst_n``, ``port_id``,
       ``scan_en``, on M5
   * - west
     - ``ring_in``, ``ring_ready_in``, ``ring_clk``, ``ring_rst_n``, ``scan_in``, on M4
   * - east
     - ``ring_out``, ``ring_ready_out``, ``scan_out``, on M4

Inside a partition the data flows from the south pins to the north pins. The parser and hash
sit in the south and the middle, and the three macros stand along the north edge with 2.16 um
keep-outs. The table SRAM (MY) stands in the north-west corner facing a column of its own. The
two FIFO register files face one shared column, the west one in MY and the east one in R0
against the east edge, and the columns are sized by the number of macro pins that face them.
The descriptor pins and ``clk`` leave north over the FIFO column, and ``rst_n``, ``port_id``
and ``scan_en`` over the table's column. The ring and scan pins sit on the side edges below the
macros, whose M4 obstructions reach the core edge.

Each bank sits above the partition with its number. Its two flow macros face one column and its
slot macro the next, all against the north edge. The two banks of a pair are mirrored about
their context store (6.08 x 16.8 um), which stands at the pair's centre with its pins towards
the lower bank. Every partition's 133 wires (descriptor, valid and credits) reach its landing
entries and through them all four banks, so any cut between banks carries at least about 520 of
them, and more where the placer keeps a port's entries near the partition. The crossbar buses may
cross the macros on the layers above M4, where the macro obstructions stop, as well as the strip
below them. No layer is assigned to them, and the top's global route of the present RTL finds
room with no overflow on M2 to M7 (run record Clean build of a87e2a7). The outputs leave north on M7 to the ``qm`` pins above their bank pair.
The ring and scan inputs line up with partition 0's west pins across the end channel, and the
ring and scan chains pass through the channels from each partition's east edge to the next one's
west edge.

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry power.

Power grid
~~~~~~~~~~

A partition's grid is M1 and M2 rails with M5 and M6 straps, and its supply pins are the M6
straps. The top's own grid has the same rails and M5 and M6 straps, and an M8 and M9 mesh across
the die, whose M9 straps are the block's supply pins. Over the partitions, M7 straps join each
partition's M6 supply pins to M8. Outside the partitions M8 reaches the M5 straps through
stacked vias, because pdngen refused to connect M6 to M9 there (PDN-0179). M7 therefore carries
power over the partitions only and stays free for signals elsewhere.

The drops of the two levels add, so static IR drop is held to 1.5% of the supply in each level
and 3% per rail in all. For analysis every SRAM is taken as 1.5 mW, active every cycle, which is
4.5 mW in each partition and 21 mW in the top's own 14 macros. The macros have no characterized
power, so these figures and every drop that rests on them are estimates. Sign-off's analysis of
the second top pass, at TT with the workload's activity, gave the top 142 mW, about 200 mA at
0.7 V, and found the two worst points where the grid is thinnest.

Over the macros the core's M5 straps are cleared from each macro and its halo, so a macro is fed
only by the M5 straps of the memories grid that cross its M4 supply pins. The context store is a
32x46 register file 6.08 um wide. At the core's pitch it was crossed by one strap of each net,
so its 2.1 mA (1.5 mW at 0.7 V) and the register tree around it all ran through one via stack
and along up to 6 um of M4 pin, and VSS dropped 2.71%. With n straps of each net across a macro
the current per stack falls as 1/n and the longest M4 run as 1/n, so the drop falls about as
1/n\ :sup:`2` until the M5 straps and the vias to M6 and M8 take over. OpenROAD's analysis of
the same placement at four pitches read 1.53% at 2.16 um, 1.24% at 1.8 um, 1.15% at 1.35 um and
0.88% at 1.08 um on VSS at the context store. The memories grid therefore has M5 straps
0.12 um wide at a 1.08 um pitch, six of each net across the context store, and joins them to M6
and to the M8 mesh. Wider straps (0.216 um) read less, but pdngen's three-column vias for them
break M7.W.3 and M4.W.3 of the kit's deck.

The strip of rows under the partitions carries their input and hold buffers. It gets no core M5
straps, because each partition's south pins are reached only on M5 from straight below, and a
strap under a pin column shorts that signal. Fed only from the channels, 88 um apart, its rails
dropped 3.75% on VDD under ``u_port2``. A second pdngen pass therefore puts M5 stubs of the
minimum width on free tracks between the pin columns, VSS and VDD in turn every 2.7 um, and joins
them to the rails and to the M6 straps along the strip. A rail then carries its cells' current
at most 2.7 um to a stub rather than 44 um to a channel. Each stub's stacked via leaves an M3
shape below the minimum area of the technology LEF, so each gets a small M3 patch. OpenROAD's
analysis of the routed cells of the second pass on this grid read 1.16% on VDD and 1.08% on VSS.

The stubs only join the rails to the strip's one M6 strap, and that strap was fed where a
channel's core M5 strap reached down into the strip, 102.6 um apart under ``u_port2``, so sign-off
read 1.63% on VDD there on the release run. Each M7 strap of a partition therefore continues down
over the strip onto its M6 strap, 68 drops per net. Where a macro halo cut a core strap of one
net and left its partner, the rails ran 5.4 um past their last feed and four clock buffers read
1.58%, so a pair of core straps also runs half a pitch outside each side of every macro halo,
stacked to M8. Sign-off's ir check read 0.74% on VDD and 0.89% on VSS on the sixth top pass.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is the base Vt, and it gives the flops and clock buffers. SLVT is used only for timing
repair and is capped at 25% of the cells at each level. After placement the SLVT share is 0.5%
in ``rss_port`` and 0.0% in ``rss_top`` (first placement).

Hold repair at the top may use the kit's hold buffers (HB1xp67 to HB4xp67 in LVT), which the
platform bars with the other xp cells. The top's 14 macros need about 50 ps of hold at their
inputs, and its scan inputs and partition pins miss hold by tens of ps before repair. With
BUFx4 alone the tree stage's repair inserted 15,523 buffers on the third pass; with the hold
buffers free it inserted 8,840 for about the same 4,800 failing endpoints (fourth pass). The
partition keeps its signed-off repair without them.

Risks
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - risk
     - plan and status
   * - descriptor buses and clock trunks compete for M6 and M7
     - The buses may cross the macros above M4 and use the strip below them. The top's global
       route at first placement has no overflow on M2 to M7. The clock trunk, on a reserved M6
       and M7 corridor with a double-width rule, is not built yet and is judged at the clock
       tree stage.
   * - flow-table compare and update at the 1.14 macro derate
     - The one-stage compare and update did not meet timing at placement. The flow macro's
       read data is now registered into the set word, and the compare is split into CA and CB,
       each working from flops, at the cost of one spare cycle. At first placement no path
       through the banks is within 115 ps of failing (estimate).
   * - RSS key fanout into 32 AND-XOR trees
     - One key window register for each pass, replicated by the placer's repair, and hash trees
       placed beside their key bits. At first placement the partition's worst path is outside
       the hash. The 45 ps clock transition at the key registers is judged at the clock tree
       stage.
   * - macro clock pins spread the top tree
     - Macro clock pins are taken off the macro tree and hung on the register tree through
       their own leaf buffers.
   * - context store load of a bank pair under skew
     - A drain run keeps the context word that its trigger read, so the store sees at most one
       read per descriptor, and capacity is budgeted per bank pair (see Throughput). The
       ``workload`` run measures 332 Gb/s on the slowest port with about 36% of descriptors
       staged.
   * - 18-cycle latency
     - The split compare took one of the three spare cycles, and the ``latency`` run measures
       16. Two cycles remain for added stages.
   * - timing through SRAMs rests on typical-only views
     - 10% derate on top of the aging derate, and every figure through a macro is reported as
       an estimate.

Verification
------------

The specification and a Python reference model come before the RTL. The reference model
follows the Interface and writes the parser and reorder case sets that the testbench reads.
The testbench is self-checking, is written from the Interface and drives ``rss_top`` at its
pins only. Its runs are chosen with ``+test=NAME``, and all of them together take under 40 s.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it covers
   * - ``workload``
     - 64 flows sprayed over all four ports with cross-port skew, minimum frames offered at
       200 Gb/s and then as fast as each port takes them, every flow delivered in order.
       Prints ``FIGURE port_gbps_min``, the slowest port's rate over a 2,000-cycle window at
       84 bytes per frame on the wire, which must be at least 200. Then one frame of every flow
       is sent alone, and ``FIGURE uncontended_latency_max_cycles`` must be at most 18 and
       ``FIGURE flows_in_order`` must be 64; the run fails on any of the three. Sign-off's power
       and IR checks take their activity from this run's measurement window.
   * - ``latency``
     - one packet at a time, prints ``FIGURE latency_max_cycles``, which must be at most 18
   * - ``parser``
     - the reference model's parser cases, with every header variant and truncation at many
       byte positions on all four ports
   * - ``reorder``
     - the reference model's directed ordering cases, each in flows of its own, covering every
       outcome of the Interface, section Flow tracking
   * - ``timeout``
     - a lost packet in a fast flow, timeout release of one and of two holes, age counted from
       the present gap while a skewed flow keeps its context, gap fillers that arrive as their
       context ages out, and drains with the flow's next descriptor one cycle behind, which
       meets the same-set hold
   * - ``backpressure``
     - ``qm0_ready`` and ``qm1_ready`` held low for longer than the timeout while flows are
       staged, with no gap flag
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic, a beat and a ring access in the first cycle after the
       clear, and running flows picked up with status 6. Then, with no traffic, TIMEOUT writes
       whose words come back on ``ring_out`` from six cycles after ``rst_n`` falls to one
       cycle before. Those back by the third edge after the fall must leave TIMEOUT at 4,096
       after the clear, and at least two trials must be of that kind
   * - ``ring_reset``
     - ``ring_rst_n`` alone in mid-traffic and during an access in flight, and a ring access in
       the first cycle after ``ring_out_ready`` rises
   * - ``ring``
     - every register, reset values, unaddressed words and indirection table access under
       traffic
   * - ``random``
     - random traffic, skew and back-pressure over many flows, some crossing the wrap of the
       sequence number, with every descriptor leaving once and each flow in the order that
       the Interface gives
   * - ``skewed_spray``
     - 64 flows, with every port carrying 16 frames of one bank in a row, in step, with one port
       late: no refusal from reset, then recovery from a refusal. Then the same flows rotated
       over the ports round by round, so that every port carries four frames of one bank in a
       row: recovery from a refusal, one port far behind, and the ports' full rate

Two Murphi models check the reorder rules, and ``make model`` runs them outside CI. The
message model follows whole descriptors of flows sprayed over two ports, with the window,
contexts, lost packets and timeout at reduced sizes. The pipeline model follows the bank
pipeline cycle by cycle, with two flows in one set, the set word with its forwarding and the
same-set hold, the context stage and its bypass, the context store shared by two banks with
its stall, the slot macro port, and drain and timeout commands. What they
leave out, and what their writer had to decide, is given in Model checking. Each counterexample
becomes a directed case of the ``reorder`` or ``timeout`` run.

Sign-off judges function, timing, layout and power at both levels. The project's own scripts
cover the rest.

.. list-table:: Project checks
   :header-rows: 1
   :widths: 30 70

   * - check
     - what it measures
   * - scan shift simulation
     - a pattern flushed through every chain of the final netlist at both levels
   * - four-state reset check
     - a short Icarus simulation in which no control output is unknown after reset
   * - flat timing
     - both netlists linked with the extracted parasitics of each partition copy, every corner,
       paths across the partition boundary included
   * - clock insertion and skew
     - insertion and skew per level and flat against the clock tree limits
   * - clock transition
     - transition at every pin of the clock networks, traced from each clock's source through
       buffers, inverters and clock gates, in both modes at SS and FF, flat with the extracted
       parasitics, against the 45 ps clock limit
   * - trunk layers
     - share of clock trunk length on M5 and M6 in a partition and M6 and M7 at the top
   * - SLVT share
     - SLVT cells against 25% at each level
   * - floorplan and scan
     - starting utilization, keep-outs, pin sides, macro orientation, chains and routing layers
       of the placed design, in CI

So far the testbench runs on the RTL, both levels are synthesized, and the flow has placed both
levels and globally routed them. The floorplan and scan check passes on the placed design. It
holds the outline, partition row, band, macros, pins and routing layers at both levels, and in
the partition also that every flop is a scan flop with its SE pin on ``scan_en``. The SLVT share
is read from the placed design. The chains are not stitched yet, and the clock trees, routing
and extraction are not built, so the scan shift simulation, flat timing, clock insertion and
skew, the trunk-layer share and IR drop have not run. The latency and port rate above come from
the ``latency`` and ``workload`` runs, the cell counts from the first synthesis, and the
outline, utilization, slack and SLVT share from the first placement.

Integration notes
=================

``rss_top`` is the receive flow-steering and reorder unit of the four-port 200GbE data
processing unit. It is one hard block on ASAP7 of 405.888 x 202.944 um (first placement), with
four copies of the ``rss_port`` partition along its south edge and the flow-tracker banks above
them. It takes the four receive streams from the MAC and hands two descriptor streams to the
queue manager, in sequence order within each flow. What is seen at the pins is defined in the
Interface, and sizes and timing are derived in the Specification.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - edge
     - pins
     - neighbour
   * - south
     - ``rx0_`` to ``rx3_`` in port order from west to east, each with ``tdata[255:0]``,
       ``tkeep[31:0]``, ``tuser[63:0]``, ``tvalid``, ``tlast`` and ``tready``
     - MAC, one port above each partition
   * - north
     - ``qm0_`` over the west half and ``qm1_`` over the east half, each with
       ``desc[127:0]``, ``valid`` and ``ready``
     - queue manager, across a channel
   * - west
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in[47:0]``,
       ``ring_out[47:0]``, ``ring_out_ready``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - clock and reset control, configuration host, test controller

The core clock pin sits on the west edge at the height of the band's south edge, 94.7 um above
the south edge of the block. The ring and scan inputs sit lower on the west edge, in line with
partition 0's own pins, and the other west pins above the clock pin. Signals route on M1 to M7
inside the outline. M8 and M9 carry the block's power mesh, and its M9 straps are the supply
pins that the chip grid joins.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - notes
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - core clock of the MAC side, the banks and the queue manager side
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - configuration ring, asynchronous to ``clk``

The MAC and the queue manager balance their clock trees to this block. The insertion delay
from the ``clk`` pin to any flop of the block stays within 590 ps (500 ps at plan), of which the
top's trunk takes up to 240 ps and a partition's own tree up to 350 ps. Skew across the block
stays within 100 ps. The clock tree is not built yet, so the insertion to balance against is
still to be measured. The port budgets below count from the mean clock arrival at the block's
port registers, so the neighbour's launching or capturing flop should be clocked at that mean
arrival.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - pins
     - ``func``
     - ``shift``
   * - ``rx*_tdata``, ``rx*_tkeep``, ``rx*_tuser``, ``rx*_tvalid``, ``rx*_tlast``
     - input delay 400 ps
     - input delay 4.5 ns
   * - ``rx*_tready``
     - output delay 400 ps
     - output delay 4.5 ns
   * - ``qm*_desc``, ``qm*_valid``
     - output delay 500 ps
     - output delay 4.5 ns
   * - ``qm*_ready``
     - input delay 500 ps
     - input delay 4.5 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 400 ps
     - 4.5 ns
   * - ``ring_in``, ``ring_out``, ``ring_out_ready``, ``scan_in[7]``, ``scan_out[7]``
     - 4.5 ns against ``ring_clk``
     - 4.5 ns against ``ring_clk``
   * - ``scan_en``
     - held at 0
     - held at 1

Every budget is the delay outside the block. Setup uncertainty is 30 ps and hold uncertainty
8 ps on both clocks. ``rst_n`` and ``ring_rst_n`` are asynchronous and have no budget.
``scan_en`` must stay at 0 in functional operation, because its paths to the scan flops are
timed only in ``shift``, at 100 MHz.

At first placement the block meets these budgets at SS in ``func`` with the long-life derates
and ideal clocks. Its worst path, ``qm1_ready`` into an output FIFO count, has 60.6 ps of slack
(estimate, since the macros have typical-only views and the partitions are timed through their
abstracts).

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the configuration ring. Both are active low and
may be asserted at any time without regard to either clock. Each is released inside the block
through a two-stage synchronizer at each level. The block has no asynchronous flops, so a reset
acts only while its own clock runs, and it must be held low for longer than the three cycles
of that clock that it takes to act. The two resets are independent, and either may be applied
alone in mid-traffic. What each one alone does is given in the Interface, section Resets.

After ``rst_n`` is released, the block clears its flow table for 128 cycles. ``rx*_tready`` and
``qm*_valid`` stay 0 until the clear ends, so the MAC needs no reset sequencing of its own.

Configuration ring
------------------

The host reaches every register through a ring of five nodes (ports 0 to 3, then the top). A
ring word is {valid [47], write [46], node [45:43], address [42:32], data [31:0]}, and the
registers are listed in the Interface, section Configuration ring. The host works as follows:

#. Wait until ``ring_out_ready`` is 1.
#. Drive one word with the valid bit set for one ``ring_clk`` cycle, and zero words after it.
#. Wait for the word to come back on ``ring_out`` with the valid bit set. A read returns its
   data in the data field, and a write returns the data as written.
#. Send the next word.

A word addressed to no node (node number 5 to 7) comes back unchanged six cycles after it was
sent. If ``ring_out_ready`` falls while a word is out, that access is lost, and the host sends
it again once ``ring_out_ready`` is 1. The RSS key should be written while the ports are idle.

Scan
----

The block has full scan with eight chains. Chains 0 to 6 hold ``clk`` flops and chain 7 holds
the ``ring_clk`` flops, so no chain changes clock. Shift mode holds ``scan_en`` at 1 with both
clocks at 100 MHz, and chain 7 shifts on ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - chain k
     - order from ``scan_in[k]`` to ``scan_out[k]``
   * - 0 to 7
     - top segment, then partitions 0, 1, 2 and 3

A lockup latch sits at each crossing between the top and a partition and between two
partitions. The scan flops (SDFH) have an inverting output only, so a chain can invert, and its
polarity is taken from the netlist. ``scan_out`` is 0 in the RTL, since the chains are stitched
in the netlist.

Hand-off views
--------------

The Makefile builds these views for ``rss_port`` and for ``rss_top``:

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - full layout
   * - LEF
     - abstract with pins and obstructions
   * - Liberty
     - timing model for the slow, typical and fast corners
   * - netlist
     - final Verilog netlist with scan
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - constraints for ``func`` and ``shift``

The SRAM macros have typical-only Liberty views. Timing through them is derated by 10% at the
slow and fast corners (late 1.14 with the aging derate, early 0.90), so every figure of a path
through an SRAM, its arcs in the block's Liberty included, is an estimate. The same holds for
their power, which is taken as 1.5 mW a macro, active every cycle.

The block is placed but not yet routed. So far the Makefile builds the partition's LEF and its
Liberty for the slow, typical and fast corners from the placed partition, which the top uses for
its own placement, and the SDC of both levels and modes are written. The scan chains are not
stitched yet, and GDS, the final netlists, SPEF and the top's own LEF and Liberty follow the
clock tree and routing.

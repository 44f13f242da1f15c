First synthesis
===============

The hash input width is the one parameter that moves the partition's size, so we synthesized
``rss_port`` at each accepted width with ``make hash-width-counts`` (flat Yosys and ABC against
the SS LVT Liberty, macros as black boxes) on the RTL of commit 512e89e.

.. list-table::
   :header-rows: 1

   * - HASH_WIDTH
     - cells, buffers and ties aside
     - cells in total
     - cell area (um2)
   * - 96
     - 13,947
     - 15,316
     - 2,142
   * - 144
     - 17,057
     - 18,739
     - 2,547
   * - 288
     - 25,646
     - 28,346
     - 3,654

The requirements' 22,000 cells for a partition is a count of placed cells, which includes
buffers, so we compare it with the total. 144 is then nearest (3,261 short), where 288 would be
6,346 over. Counted without buffers, 288 would be nearer (3,646 over against 4,943 short), and
we note that reading here. ``HASH_WIDTH`` stays at 144, which also keeps the AND-XOR trees at
half the depth. After placement the partition holds 21,767 instances with taps and repair
buffers.

The toeplitz_hash unit is about 11,100 of the 17,057 cells and rx_parser about 3,200. Every
data flop has a synchronous reset, which costs about one gate a flop (roughly 2,500 cells).

The partition core is sized in the floorplan script as (standard cells with scan flops, taps and
913 um2 of macros) / 0.52, which gave 84.24 x 84.24 um and a starting utilization of 52.0%.

The top's own logic (``rss_port`` as a black box) synthesized to 35,036 cells without buffers and
ties and 37,757 in total, with 9,687 flops, after the compare stage was split (see Compare stage
of the banks). That is about twice the plan's 17,000. Nothing was added for size: the four banks
with a two-stage compare, the crossbar's skid registers, the output FIFOs and the counters make
it up. The size check allows 1.5 times the locked 34,000.

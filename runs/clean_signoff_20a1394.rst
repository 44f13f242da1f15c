Clean build of 20a1394
======================

``make signoff`` ran in a clean clone with an empty build folder, on the RTL of af1e106 (the
crossbar's landing slots and the ring handshake's phase) and the flow of 20a1394. The clone
was moved to 7ae5e7b during the run; those two commits change only ``signoff/pending``, which
no stage reads. Thread counts were pinned as in the make file: 6 for each stage, 8 for the
router, 4 for the partition's sign-off and 8 for the top's.

Why the top's detailed route of 4413172 did not end
---------------------------------------------------

That route kept 24 to 29 violations from its 4th iteration on. Its global-route database was
routed again in a scratch session for four iterations with a violation report after each
(``detailed_route -drc_report_iter_step 1``). After the 4th, 23 of the 29 violations lay at
y = 95.16 um, on the north edge of the partitions:

.. code-block:: text

   Short M5 [277.919, 95.16, 277.921, 95.219] net:port_data\[337\] net:VSS
   Metal Spacing M5 [72.72, 95.16, 72.768, 95.211] net:port_data\[85\] net:VSS
   Metal Spacing M5 [88.896, 95.123, 88.92, 95.16] net:port_data\[118\] net:VSS
   Lef58EolKeepOut M5 [88.92, 95.123, 88.92, 95.16] net:port_data\[118\] net:VSS
   ...

The core's M5 VSS straps ended 0.19 um above the partitions' edge, and some north pins
(``desc_data``, ``desc_ready``) lay in a strap's column, with no room to leave the pin on M5.
The power-grid stage now puts an M5 obstruction over each partition's north halo (2.16 um)
while pdngen runs, so the straps stop there, and ``flow/north_pins.tcl`` fails the stage when
any M5 supply wire lies within the halo above a north signal pin, at one M5 pitch on either
side. Run on the grids it was written for:

.. list-table::
   :header-rows: 1

   * - grid
     - north pins with M5 supply within the halo
   * - build of 4413172
     - 19 (check fails)
   * - 9d18d3c, frozen outline
     - 22 (check fails)
   * - 20a1394
     - 0 (check passes)

The clock trunk's share on the partition
----------------------------------------

The partition built at 9d18d3c (first part of this session's build, stopped once the trunk
check had read) missed the trunk-layer limit: 87.1% of 1,958.9 um on M5 and M6, against 91.1%
at 4413172. The off-layer length was 52.3 um on M2, 61.8 on M3 and 138.9 on M4 (58.7 on M4 at
4413172). The global router laid some trunk nets along a row on M4 (for example 8 um of
``clknet_1_1__leaf_u_hash.data_clock``), and the detailed router followed.
``flow/trunk_guides.tcl`` now moves each trunk guide that runs along more than one gcell below
the clock layers up to them, before the detailed route and before the repair stage's route.
On the partition that moved 23 guides (72.4 um) on 6 nets. Scratch routes of the same global
route:

.. list-table::
   :header-rows: 1

   * - route
     - trunk share
     - M2 / M3 / M4 (um)
   * - guides as the global router wrote them
     - 87.7%
     - 52.2 / 62.0 / 124.6
   * - trunk guides lifted (the flow of 20a1394)
     - 89.3%
     - 59.9 / 63.5 / 84.3
   * - then trunk nets with 2 um or more off the clock layers routed again with M5 as the
       lowest layer
     - not routed: no path to the buffers' M1 pins (DRT-0255)
     -
   * - then trunk nets with runs of 1 um or more off the clock layers routed again with those
       runs closed by obstructions
     - stopped: 255 and 206 violations after its first iterations
     -

In the lifted route, pieces under 1 um, most of them at pins, made 156.9 um of the 207.7 um off
the clock layers, and runs of 1 um or more 50.9 um, 31.8 of them on M4 and off the guides. The build's repair stage
routed some trunk nets again, and the partition's check read 88.6% (below). The item is open
in ``signoff/pending`` (``trunk-share-rss_port``).

Partition
---------

The partition was first built at 9d18d3c in this folder. At 20a1394 its power-grid stage ran
again and wrote the same database, so placement and the clock tree stood, and it went on from
its global route: 1.0 min, detailed route 16.6 min (0 violations), repair stage 6.3 min (83 cells
added), and 3.1 min for the swap, final, GDS and view stages. Own checks:

.. code-block:: text

   scan-shift-rss_port: PASS 8 chains of 107 to 368 flops
   clock-tree-rss_port: PASS insertion / skew clk FF 176.5 / 31.9 ps, clk SS 283.9 / 51.7 ps, ring_clk FF 111.7 / 16.6 ps, ring_clk SS 178.5 / 24.0 ps (limits 350 / 80 ps)
   trunk-share-rss_port: MISS 88.6% of 1957.0 um of trunk on M5 M6 (limit 90%)
   scan-in-reach-rss_port: PASS each of 8 ports reaches only SI pins
   slvt-share-rss_port: PASS 0.4% SLVT, 100 of 25474 logic cells (limit 25.0%)
   flat-timing-rss_port: PASS setup WNS 34.8 ps, hold WNS 7.9 ps, worst of both modes at SS and FF
   flat-clock-rss_port: PASS clk 283.9 / 51.7 ps, ring_clk 178.5 / 24.0 ps, worst insertion / skew at SS and FF
   floorplan-rss_port: PASS 8 items
   reset-xcheck-rss_port: PASS checked 745 core and 74 ring cycles, 0 errors

The trunk's off-layer length was 60.1 um on M2, 63.5 on M3 and 98.6 on M4; the repair stage's
route of ``clknet_0_ring_clk_regs`` left 15.8 um of it off M5 and M6, though its new guides were
on them. The sign-off command read SIGNOFF PASS (29 checks passed, 5 not applicable):

.. code-block:: text

   setup/func/SS  | 0.034854 ns (at least 0), desc_ready to u_fifo.held[7]/D
   hold/func/FF   | 0.007869 ns (at least 0), ring_out_q[35]/QN to ring_out_q[37]/SI
   drop/VDD       | 0.44929 % (at most 1.5)
   drop/VSS       | 0.69271 % (at most 1.5)
   slew/func/TT   | 29.436 ps (at most 45), u_lookup.read_fields[1]/CLK; 0 of 2671 pins over
   port_skew/func/SS/clk | 0.017983 ns (at most 0.05); 0 of 525 port registers over
   total          | 21.91 mW on the run test=workload, mode func, corner TT
   die_area_um2   | 7842.9 (at most 7843)

Its record check passed all 21 items against ``runs/signoff.csv`` as recorded from the build
of 4413172.

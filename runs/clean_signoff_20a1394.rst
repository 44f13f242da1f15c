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

Top
---

The top was floorplanned, gridded and placed at 9d18d3c's floorplan with the grid of 20a1394
(north-pin check: 0 of 540 pins), and went on from its stitch stage once the partition's views
of 20a1394 were written. Placement picture: ``rss_top_20a1394_place.png`` (placement setup
+3.1 ps, cell area 7,926.6 um2).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure at SS
     - build of 4413172
     - this build
   * - tree stage / clock stage / global route (min)
     - 33.0 / 5.4 / 24.7
     - 26.9 / 5.2 / 25.9
   * - setup WNS / TNS after the clock stage
     - -85.3 ps
     - -65.3 / -139.3 ps
   * - global route overflow, before and after its repair
     - 0, 0
     - 0, 0
   * - setup WNS / TNS after global route's repair (estimate)
     - -10.0 / -13.5 ps
     - -1.0 / -1.7 ps
   * - hold WNS at FF after global route's repair (estimate)
     - +9.4 ps
     - +9.7 ps
   * - trunk guides lifted before the detailed route
     -
     - 103 guides, 167.0 um, on 45 nets
   * - detailed route
     - stopped in its 29th iteration at 25 violations
     - 0 violations after its 6th iteration, 79.9 min (84.7 for the stage), peak 29.5 GB

The router's counts after iterations 0 to 6 were 15,912, 2,289, 1,552, 20, 1, 1 and 0.

The repair stage then stopped in its first setup pass:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'qm0_desc_q\[36\]/QN' and net '_04710_' at grid (78375, 180405): found route to 1 pins, expected 2
   Error: eco.tcl, 139 RSZ-0074

The net joins the output register ``qm0_desc_q[36]``, a slew buffer in the register's own gcell
and a wire buffer in the next; its guides on M1 to M3 cover all three. The pass had 8 endpoints
below its 10 ps margin, led by ``scan_lockup6_u_port0/D``. From 6ff3f04 the stage repairs setup
again without buffering and cloning after RSZ-0074, and stops on any other error. The stage was
run again at 6ff3f04 on the same routed database (``make backend`` of the top; the partition's
repair stage ran again and wrote the same database). The fallback ran: it resized 182 cells
(168 flavour swaps, 14 up) and left 5 of the 8 endpoints under the margin, and the hold repair
added one buffer. The incremental global route of the 602 changed nets then read one overflow
on M2 and stopped:

.. code-block:: text

   M2              905671          2168            0.24%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   Error: eco.tcl, 199 GRT-0116

The next commit lets that global route end with overflow and leaves it to the detailed route of
the changed nets. It has not yet run.

So the top has no final database. ``make signoff`` ran the top's own checks and sign-off on
what there was: the own checks could not run (each read FAIL, not run), and the sign-off read
SIGNOFF FAIL with lock, size, design, bench, coverage and mutants passing and every layout check
failing for want of its files. Its ``record`` check also found that ``runs/signoff.csv`` holds
no top figure of the ``skewed_spray`` run and top figures of 63d1946 that a run with
``--record`` on this build will have to renew.

``make signoff`` took 10,995 s (3 h 3 min) from the restart at 20a1394.

What was not run
----------------

- The top's repair stage past its incremental global route, and everything after it: the swap, final
  timing, GDS and views, the own checks of the top, flat timing across the levels, the top's
  sign-off and its ``--record`` run.
- A trunk fix that reaches 90% on the partition.

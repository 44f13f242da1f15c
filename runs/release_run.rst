Release run of 667b1cd: clean make signoff, fifth top pass
==========================================================

``make signoff`` ran on commit 667b1cd with an empty build folder, on the 15-core, 47 GB
machine, with the Makefile's fixed thread counts (6 for each OpenROAD stage, 8 for the detailed
router, 4 for the partition's sign-off run and 8 for the top's). It rebuilt both levels from
the RTL to GDS, wrote every hand-off view, ran the project's own checks and the sign-off command
at each level. It started at 02:56 UTC and ended at 07:49:48 after 17,583 s (4 h 53 min), with exit status 1 (see the top's sign-off below). For the top it is the fifth pass,
and the first routed one with the macros clocked 40 ps before the other units at the tree stage.
Figures are at SS in ``func`` unless a corner is named, and timing through the SRAMs rests on
typical-only views and is an estimate.

Beside it, and on the same databases, ``signoff run signoff/NAME.toml --release`` ran at each
level with an output folder of its own (``--out build/signoff_release/NAME``), the partition's
with 3 cores once its database was built and the top's with 4 cores beside the top's sign-off
run. ``make LEVEL=rss_top views-compare`` ran beside them for the integration notes.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - step
     - rss_port
     - rss_top
   * - synthesis to placement, with scan swap and stitching
     - 1.8 min
     - 7.4 min
   * - tree and clock-stage repair
     - 1.9 min
     - 19.0 min
   * - global route and its repair
     - 0.8 min
     - 28.9 min
   * - detailed route, antennas and fill
     - 15.3 min
     - 71.9 min
   * - repair stage (extraction, repair, whole reroute)
     - 0.5 min
     - 92.0 min (detailed route 86.8 min)
   * - final database, timing of both modes, GDS, views
     - 1.9 min
     - 6.7 min
   * - own checks
     - 1.8 min
     - 42.4 min (scan shift 34.6 min), beside the sign-off run
   * - sign-off command, every group
     - 12.0 min (beside the top's build)
     - 37.5 min

The partition's steps ended at 03:32 and the top's build at 07:07, so the top's back end took
3 h 47 min of the run. Its detailed router held about 27 GB.

rss_port
--------

The partition came out as in its earlier runs, figure for figure: setup +33.7 ps at SS, hold
+4.6 ps at FF, clock 283.6 / 51.5 ps at SS, trunk 90.6%, SLVT 0.4%, static IR drop 0.70%, power
21.93 mW, scan shift PASS on all eight segments, every own check PASS.

.. code-block:: text

   SIGNOFF PASS rss_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the release bars (``--release``) it passed too:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rss_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

rss_top: tree stage and global route
------------------------------------

.. list-table:: Tree stage and clock-stage repair, placement parasitics
   :header-rows: 1

   * - figure
     - fourth pass (no lead)
     - this pass (macros 40 ps early)
   * - hold endpoints below 0 before repair
     - 4,849 (1,188 macro pins)
     - 4,228 (2,249 scan inputs, 1,142 partition pins, 562 macro pins, 270 data pins)
   * - hold buffers at the clock stage
     - 8,840
     - 7,713
   * - setup WNS / TNS after the clock stage
     - -96.5 / -1,220 ps
     - -96.5 / -667 ps

Global route had no overflow on any layer. After its repair:

.. code-block:: text

   repaired_setup_wns_SS_ps             -41.1
   repaired_setup_tns_SS_ps             -435.7
   repaired_hold_wns_FF_ps              -5.5
   repaired_clk_insertion_SS_ps         683.6

These repeat the tree-stage study of the fourth pass to the tenth of a picosecond. Setup repair
left three endpoints at -56.7 ps in all, the worst ``scan_out[6]`` at -41.1 ps (``scan_en`` is free
in the flow, and ``scan_out`` carries a 400 ps output budget at 1 GHz in ``func``); the hold
repair that followed (39 buffers) brought the total to -435.7 ps. Global route missed the
project's 10 ps rule for setup, and the detailed route went on because this is the release run,
which must end in a routed database. The global route's setup reads about 20 ps pessimistic
against the extraction (Global-route parasitics against the extraction).

rss_top: detailed route and repair stage
----------------------------------------

The detailed route converged to 0 violations (15,534 after the first iteration). On its
extraction, and then after the repair stage's repair and whole reroute (0 violations):

.. list-table:: Extracted figures of the routed top (flow's timing, ``func``)
   :header-rows: 1

   * - figure
     - fourth pass, after the repair stage
     - this pass, routed, before repair
     - this pass, after the repair stage
   * - setup WNS / TNS, SS
     - -38.2 / -926 ps
     - -15.5 / -37.1 ps
     - -13.2 / -19.0 ps
   * - hold WNS, FF
     - -20.3 ps
     - -5.8 ps
     - -0.9 ps
   * - slew and capacitance misses
     - 29
     - 79
     - 21
   * - clock leaf nets over 40 ps / sinks over the limit
     - 0
     - 21 nets
     - 0 sinks

The repair stage added 39 buffers to split 21 clock leaf nets, 35 for slew, 1 for setup and 67
hold buffers, and resized 168 cells. The whole reroute did not move hold by 30 ps as on the
fourth pass: hold went from +10.0 ps in the repair session to -0.9 ps. ``shift`` passes at both
corners (setup +154.2 ps at SS, hold +6.2 ps at FF). The routed top holds 9,657 hold buffers,
9,364 of them the kit's HB cells.

The worst setup path runs from ``g_bank[1].u_bank.ca_way0[29]`` to the read address of context
store 0's register file. It starts with a hold buffer (HB4xp67, 83.1 ps at SS) and a BUFx4 on the
launching flop's output, 113.6 ps that the hold repair put on the net that the long path shares
with a short one. The one hold miss, ``g_store[0].u_store.written[29]`` into the scan input of
``context_retry_index[4]``, is 0.9 ps.

.. image:: rss_top_fifth_pass.png
   :width: 100%

rss_top: sign-off
-----------------

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 21 pins over; worst clkbuf_feed_ring_clk_u_port2/A 0.1493 ns (at most 0.09),
                clkbuf_leaf_18_g_bank[2].u_bank.ctx_clock/A 0.1389 ns (at most 0.09)
   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.013185 ns (at least 0), g_bank[1].u_bank.ca_way0[29]/QN to
                g_store[0].u_store.u_contexts.u_macro/raddr_in[2]; 3 of 22585 endpoints miss, by 0.01896 ns in all
           fail hold/func/FF: -0.000917 ns (at least 0), g_store[0].u_store.written[29]/QN to
                context_retry_index[4]/SI; 1 of 22575 endpoints miss, by 0.000917 ns in all
   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 1.63 % (at most 1.5), 11.4 mV at hold34349 (250.155, 2.43)
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row rss_top:drc: remove the row
   SIGNOFF FAIL rss_top (not signed off): 24 passed; failed: drc, clocks; open: ir, slack,
           electrical, record; not applicable: frozen, antenna, rebuilt, faults

The two failed groups failed only on their pending rows, under which nothing failed any more.
The clocks group passed every item: clock transition 36.8 ps at TT on 9,801 sink pins (limit 45;
208.2 ps on the third pass) and port skew 25.6 ps at SS on the 287 port registers (limit 50).
The drc group's deck found no marker outside the rules that stock blocks break: the clock feeds'
double spacing at the layers' own width has replaced the double width that broke M6.W.3 and
M7.W.3. Both rows are now removed from ``signoff/pending``; every other miss stood on it.
``make signoff`` therefore ended with status 1, and ``make pending-check`` on the updated list
passes (own checks OPEN, 4 on the list). lvs, routing, equivalence, the RTL check, crossings,
power, the bench, gate-level simulation, coverage and mutants passed. VSS drop is 1.34%, power
181.8 mW at TT over the workload's window (154.3 mW of it in the partitions and SRAMs, whose
figures are estimates), cell area 9,333 um2 and 64,086 placed cells.

The project's own checks of the top:

.. code-block:: text

   scan-shift-rss_top: PASS 8 chains of 520 to 2849 flops
   clock-tree-rss_top: MISS insertion / skew clk SS 615.1 / 121.2 ps, ring_clk SS 576.8 / 147.4 ps (limits 590 / 100 ps)
   trunk-share-rss_top: MISS 88.3% of 16548.9 um of trunk on M6 M7 (limit 90%)
   slvt-share-rss_top: PASS 0.7% SLVT, 417 of 63445 logic cells (limit 25.0%)
   flat-timing-rss_top: MISS func SS setup WNS -13.2 ps; func FF hold WNS -0.9 ps; shift FF hold WNS -0.9 ps
   flat-clock-rss_top: MISS func SS clk insertion 615.1 ps (limit 590), skew 121.2 ps (limit 100); func SS ring_clk
     insertion 576.8 ps (limit 590), skew 147.4 ps (limit 100); (the same in shift)
   floorplan-rss_top: PASS 10 items
   reset-xcheck-rss_top: PASS checked 745 core and 74 ring cycles, 0 errors

At FF the flat clock reads 397.3 ps of insertion and 94.3 ps of skew for ``clk``.

The top's ``--release`` run (4 cores, beside the sign-off run, 07:07 to 08:00) read the same
figures, and under the release bars every open item fails:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 900 s
   FAIL  slack        33 of 36 items passed, 903 s
   FAIL  ir           1 of 2 items passed, 1020 s
   FAIL  clocks       16 of 17 items passed, 2234 s
   FAIL  drc          3 of 4 items passed, 2996 s
   SIGNOFF FAIL rss_top (not signed off): 24 passed; failed: ir, drc, slack, clocks, electrical,
           record; not applicable: frozen, antenna, rebuilt, faults

As in the sign-off run, clocks and drc failed only on their stale pending rows.

What this run decides
---------------------

- The macro lead stays: against the fourth pass it took the routed top from -38.2 / -20.3 ps
  to -13.2 / -0.9 ps after the repair stage, and clock transition and port skew now pass.
- The clock feeds' spacing rule stays: drc passes.
- What remains of timing is three setup endpoints and one hold endpoint, within 14 ps. They
  are for a scripted ECO on the routed database, as the project's method says: the setup paths
  start with a hold buffer and a BUFx4 on a register's output, and a swap of cells on them to
  the SLVT flavour, or a move of the hold buffers onto the short path's branch, needs no new
  wiring for the first and little for the second.
- A scratch session on the final database, with its extraction kept, swapped the 39 cells of the
  failing setup paths (every LVT logic cell on the paths below 0 ps, up to 20 a path group and 4 an
  endpoint, clock cells and hold buffers left out) to the SLVT flavour of the same footprint: setup at SS went
  from -13.2 to 0.0 ps in the flow's timing (to a tenth of a picosecond, so no margin), hold stayed at -0.9 ps at FF. The hold miss is a
  flop, one HB4xp67 and a scan input, and needs a little more delay on that one net. The
  script of that session is not in the repository, and the swap is not in the flow.
- The 21 slew misses are all clock buffer inputs, on the ring clock's feed into partition 2 and
  on the leaves below bank 2's context clock gate, and need drivers sized up or nets split
  before routing. IR on VDD needs 0.13 points in the strip under partition 2, and the trunk
  1.7 points on M6-M7 (review rows C1 and C10 hold the rest of the clock plan's open items).

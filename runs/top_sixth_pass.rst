Sixth pass of the top: slew and power grid fixes in the flow
=============================================================

This pass rebuilt the top from its power grid onward with the fixes of the slew study and the
IR study (flow of f97b2ff). The partition's stages ran again on the changed scripts and came out
byte for byte the same, so its views, GDS and sign-off are the release run's. The build kept the
release run's synthesis and floorplan, whose inputs had not changed, so this is a ``make
signoff`` in a kept build and not one from a clean checkout. Figures are at SS in ``func`` unless
a corner is named, and timing through the SRAMs rests on typical-only views.

Changes
-------

- Tree stage: each partition clock leaf has a feed run of its own from its pair buffer, with
  the same number of repeaters on both runs of a pair (57 feed nets with the double-spacing
  rule, against 45).
- Global route: the top's global route assigns layers by resistance (``-resistance_aware``) and
  counts clock buffer and clock gate inputs over 80 ps after its repair.
- Power grid: every M7 strap of each partition continues down over its strip onto the strip's
  M6 strap (136 drops), and a pair of core straps runs outside each side of every macro halo,
  stacked to M8 (26 pairs).

A fourth change, marking the stitch stage's scan-return repeaters do-not-touch, was tried and
taken out before the run. A do-not-touch instance is skipped by ``global_connect`` (ODB-0383, its
supply pins stay unconnected), and the stitch stage's own ``repair_design`` then stopped on its
first such load (RSZ-3006). Without it, the repairs removed the repeaters again: 64 after the
stitch and tree stages, 50 after the clock stage's setup repair and 41 after global route's.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - this pass
   * - ``clk`` insertion / skew at SS, tree stage estimate (ps)
     - 625.9 / 268.5
     - 652.8 / 272.5
   * - partition clock pins at SS, tree stage (ps)
     - 213.2 to 214.7
     - 227.2 to 229.0
   * - own-side delay buffers for the partitions' balance (``clk`` / ``ring_clk``)
     - 1 / 5
     - 2 / 6
   * - hold buffers at the clock stage
     - 7,713
     - 7,739
   * - setup WNS after the clock stage
     - -96.5
     - -92.4
   * - global route overflow, before and after repair
     - 0 / 0
     - 0 / 0
   * - setup WNS / TNS at global route, before repair
     - -203.7 / -33,648
     - -79.4 / -3,062
   * - setup WNS / TNS at global route, after repair
     - -41.1 / -436
     - -3.1 / -11.5
   * - hold WNS at FF at global route, after repair
     - -5.5
     - +7.0
   * - clock buffer and gate inputs over 80 ps at global route
     - not counted
     - 11
   * - detailed route
     - 0 violations
     - 0 violations

The own feed runs add one repeater level to the shorter run of each pair, so the partitions'
clock pins arrive about 14 ps later and the balance puts one more delay buffer on the own side.
The block's insertion therefore rises. Global route met the pass rule (no overflow, setup and
hold within 10 ps) for the first time, and the detailed route started from it.

Repair stage and swap stage
---------------------------

The repair stage read the routed database's extraction and routed the whole top again (76
minutes, 0 violations). Before it, 8 slew or capacitance misses and 4 clock leaf nets over
40 ps were left, against 79 and 21 on the release run.

.. list-table::
   :header-rows: 1

   * - figure, extracted
     - release run
     - this pass
   * - setup WNS / TNS at SS before the repair stage
     - -15.5 / -37.1
     - -15.6 / -15.9
   * - hold WNS at FF before the repair stage
     - -5.8
     - -2.5
   * - slew and capacitance misses, before / after the repair stage
     - 79 / 21
     - 8 / 0
   * - setup WNS at SS after the repair stage
     - -13.2
     - 0.0 (lock-up latches that borrow)
   * - hold WNS at FF after the repair stage
     - -0.9
     - -6.0
   * - cells added / resized by the repair stage
     - 299 / 168
     - 293 / 168

The one hold miss after the repair stage is the ``ring_clk`` lock-up latch ahead of partition 3
on chain 7 (``u_port2/scan_out[7]`` through ``hold32285`` into ``scan_lockup7_u_port3/D``),
-6.0 ps at FF. Its path has no SLVT cell, and the latch's own clock buffer is a split buffer of
the repair stage's clock leaf repair. The swap stage therefore walks up the capture clock and
swaps each LVT clock buffer to SLVT while the worst hold slack rises and setup holds. The three
split buffers above the latch gave -0.5 ps, and two ``ring_clk`` tree buffers above them gave
+2.1 ps. Setup in ``func`` took 21 swaps, and the registers read +11.3 ps at SS.

.. code-block:: text

   swap round 1: 21 cells to SL, setup SS 0.0 ps, hold FF -6.0 ps
   hold round 1: 5 swaps kept, setup SS 0.0 ps, hold FF 2.1 ps

Sign-off and the project's checks
---------------------------------

``make signoff`` ran in 52 minutes on this build (3,146 s, the partition's backend and checks
were up to date). The partition passed its whole run again (SIGNOFF PASS, 29 checks). The top's
run in ``make signoff`` read SIGNOFF FAIL on three checks. electrical and ir failed only on their
stale pending rows, since nothing failed under them, and levels failed because the top's run
started while the partition's own run was still going. The rows were removed and the top's
whole run was repeated with ``--record`` once the partition's run had ended. That run read
SIGNOFF PASS (29 checks, 38 minutes at 8 threads) and wrote the top's row of
``runs/signoff.csv``:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rss_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks still miss on flat timing, the block's clock and the trunk share, so
this pass does not close the top.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - this pass
   * - sign-off slack (``func`` and ``shift``, SS, TT, FF)
     - setup -13.2 ps, hold -0.9 ps (+6.6 / +1.3 ps after the swap stage)
     - passes; setup 0.0 ps on the borrowing lock-up latches, +11.3 ps on registers, hold +2.1 ps at FF
   * - slew, capacitance and fanout misses (sign-off electrical)
     - 21 at SS, TT and FF
     - 0
   * - static IR drop, VDD / VSS (sign-off ir)
     - 1.63% / 1.34%
     - 0.74% / 0.89%
   * - drc, lvs, clocks, routing
     - pass
     - pass
   * - flat timing, worst of both modes at SS and FF
     - passes after the swap stage
     - setup -29.2 ps at SS (``clearing`` into ``u_port2/u_fifo.stored[7]``), hold -1.1 ps at FF
   * - ``clk`` insertion / skew at SS, flat
     - 615.1 / 121.2 ps
     - 632.9 / 121.6 ps
   * - ``ring_clk`` insertion / skew at SS, flat
     - 576.8 / 147.4 ps
     - 608.1 / 160.3 ps
   * - ``clk`` / ``ring_clk`` at FF, flat
     - 397.3 / 94.3 ps (``clk``)
     - 394.2 / 83.9 ps, 371.1 / 98.0 ps
   * - clock trunk on M6-M7
     - 88.3% of 16,548.9 um
     - 89.2% of 14,308.8 um
   * - SLVT share
     - 0.7%
     - 0.5%
   * - cell area
     - 9,333 um2
     - 9,177.6 um2
   * - power at the workload (sign-off, each partition from its own run)
     -
     - 181.3 mW

Flat timing now misses where sign-off passes. The setup path runs from the top's ``clearing``
register, whose clock arrives at 587.3 ps late in the own tree (two balance delay buffers and a
unit delay), through the partition's input into its FIFO. Sign-off times it through the
partition's Liberty view and reads it with margin. The two have not been compared path by path
yet. Two causes are likely. The partition's views carry no long-life derates, which reads the
boundary up to 71 ps optimistically (hand-off views record), and in clock review row C16 the
view assumes an ideal clock edge at the partition pin where the top's leaf buffer gives 22 ps
of transition. The hold miss is the same
lock-up latch that the swap stage mended, read flat at -1.1 ps against +2.1 ps on the views,
inside the 4 to 6 ps that flat timing is known to take from a block's hold.

The layout after routing, with fill:

.. image:: rss_top_sixth_pass.png

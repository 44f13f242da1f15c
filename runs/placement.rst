Placement of both levels
========================

Both levels were placed on their designed floorplans with the flow of eeb248b. Placement is
timing driven, followed by repair_design and repair_timing at SS with the long-life derates.

.. list-table::
   :header-rows: 1

   * - figure
     - rss_port
     - rss_top
   * - worst slack, ``func``, ``scan_en`` at 0 (ps)
     - +71.1
     - +60.6
   * - worst path
     - ``desc_ready`` into the FIFO count
     - ``qm1_ready`` into an output FIFO count
   * - worst slack with ``scan_en`` free (ps)
     - -30.0
     - -0.6
   * - instances
     - 21,767
     - 55,948
   * - utilization after placement
     - 55.0%
     - 58.6%
   * - SLVT share
     - 0.5%
     - 0.0%
   * - global route overflow
     - 0 (M2 to M6)
     - 0 (M2 to M7)

The flow leaves ``scan_en`` free during placement so that hold repair later sees the shift paths.
Timed at 1 GHz, the ``scan_en`` net into 2,665 SE pins misses by 30 ps in the partition. Those
paths are not timed in ``func``, where ``scan_en`` is held at 0, and have 10 ns in ``shift``. The
congestion map of the top's global route is in the picture beside this record. The hottest
gcells are M2 at 90% to 100% around the bank clusters, and nothing is over 100%.

The top was placed again from a clean clone of 3717bcd, after the timebase and scan fixes of the
review (Design review, Review of the split bank pipeline). Its own logic synthesized to 35,448
cells without buffers and ties (38,243 in total, 9,769 flops), and placement gave +78.1 ps worst
slack in ``func`` (``u_port3/desc_ready`` from the flow-table clear), 56,155 instances at 58.7%
utilization, 0.1% SLVT, and again no global-route overflow. The pictures beside this record
are from that run.

Not run yet at the top: clock tree, detailed routing, hold, extraction, IR drop.

Back end of the partition
=========================

The partition was taken from placement to a routed, filled database and a GDS with the back-end
stages of the flow (stitch, clock tree, route, final, gds). The figures below are from the run
of those stages that ended at 07:17 on 2026-12-22, with the scripts as committed beside this
record. Parasitics come from OpenROAD's extraction with the kit's one RC rule set, and the SRAM
paths rest on typical-only views, so they are estimates. The whole sign-off run has not been
read yet.

Scan chains are stitched by location: eight chains, 365 to 367 flops on chains 0 to 6 (clk) and
104 on chain 7 (ring_clk), none ending on a synchronizer's first stage. The clock tree is built
from LVT buffers with the clock wires estimated on M5. Each SRAM's clock pins were taken off
before the tree and hung afterwards on a leaf buffer of their own, 3.2 to 3.6 um from the pins.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clk insertion, SS / FF (after the tree, placement parasitics)
     - 310.5 / 191.9 ps (limit 350)
   * - clk skew, SS / FF
     - 58.6 / 36.7 ps (limit 80)
   * - ring_clk insertion and skew, SS
     - 171.2 / 9.5 ps
   * - global route overflow
     - 0 on M1 to M6
   * - detailed route violations
     - 0
   * - ``func`` setup / hold, SS (extracted)
     - +27.5 / +21.4 ps
   * - ``func`` setup / hold, FF (extracted)
     - +256.7 / +5.5 ps
   * - ``shift`` setup / hold, SS and FF
     - +350.7 / +9.0 ps worst
   * - slew, capacitance and fanout misses
     - 0
   * - instances with fill
     - 109,051
   * - SLVT share
     - 0.4%

Two earlier runs of these stages decided the settings. The first stopped at fill with
``[ERROR DPL-0050] No fillers found for SLVTN``, because repair had swapped in SLVT cells, so the
fill list holds the fillers of both flavours. The second routed clean but left 36 slew misses
of up to 20 ps on the ``scan_en`` tree and one hold miss of 0.5 ps at a register file's write
data pin at FF. The extracted tree had about 20% more resistance than the estimates that the
repairs before routing see, and an ECO on the routed database ripped up the whole block and
stopped with ``[ERROR DRT-1231] Pin u_parser.tuple_high\[144\]/SI does not have access point``.
So the repairs before routing now aim at 70% of the slew limit, split nets above 16 loads, keep
10 ps of hold margin and repair slews with ``scan_en`` free, and there is no repair after
routing. The third run, recorded above, has no slew or hold miss.

Not done yet: the partition's whole sign-off run, the trunk-layer share, IR drop and the scan
shift simulation on this database, and the top's back end.

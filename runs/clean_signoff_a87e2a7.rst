Clean build of a87e2a7
======================

Both levels were built in a clean clone at a87e2a7 with an empty build folder, on the RTL with
the per-bank descriptor queues and credits, and the flow of 3870113: the partition to its
sign-off, the top into its repair stage. The commits after a87e2a7 change only the bench, the
documents and the records, which no stage reads. Thread counts were pinned as in the make file:
6 for each stage, 8 for the router and 4 for the partition's sign-off. The steps of
``make signoff`` were run one by one, so that the two levels could overlap and the sign-off runs
could record:

.. code-block:: text

   make LEVEL=rss_port abstract
   make LEVEL=rss_port backend   &   make LEVEL=rss_top place
   make LEVEL=rss_port own-checks
   signoff run signoff/rss_port.toml --record -j 4   &   make LEVEL=rss_top backend

The top's backend did not end (below), so its own checks, its sign-off and ``make
pending-check`` were not reached.

A first start at 2a25097 was stopped in the partition's detailed route. Its clock stage had
shown the space check of the new FIFO as the partition's worst path (``u_fifo.stored`` to
``rx_tready``, +0.5 ps after repair, -51.6 ps at global route before it), and a87e2a7 takes the
bank choice off that path.

Crossbar runs of one bank
-------------------------

Every port carried 16 frames of bank 0, then 16 of bank 1, of bank 2 and of bank 3, in step,
with one port late (Specification, Throughput, Crossbar). The figures are those of the bench's
``skewed_spray`` run, which begins with this order, in Verilator on the RTL before 2a25097
(slots and skid entries) and on a87e2a7 (per-bank queues).

.. list-table::
   :header-rows: 1

   * - case
     - slots and skid entries
     - per-bank queues
   * - no refusal from reset, port 3 241 cycles late: slowest port, backlog
     - 193.3 Gb/s, 84 frames (1.152 descriptors a cycle)
     - 200 Gb/s, 0 (1.185)
   * - refusal of 1,200 cycles, port 1 250 cycles late: recovery
     - not within 3,000 cycles (backlog 850 at the release, 837 after 3,000 cycles)
     - 1,522 cycles, then 200 Gb/s on every port (1.19)
   * - runs of four (the order of af1e106's fix), refusal of 1,000 cycles
     - 1,166 cycles
     - 1,088 cycles
   * - back to back, port 2 90 cycles late
     - 336 Gb/s, 2.0 descriptors a cycle
     - 336 Gb/s, 2.0

A sweep of the same run on a87e2a7's RTL, with the late port 0 to 3, 240, 250 or 260 cycles
late and refusals of 1,000 and 1,500 cycles, recovered in 1,207 to 1,231 and 1,941 to 1,967
cycles. With no refusal, port 0, 1 or 2 late by 240, 250 or 260 cycles and port 3 late by 240
to 244, 250 or 260 cycles, every port held 200 Gb/s with no backlog. On the earlier RTL every
refusal case failed, and the no-refusal case failed with port 3 240 to 242 cycles late.

Two orders were tried on scratch copies of the bench only and are not in it:

- Runs of 32, with every second round in the reverse order of flows, so that a round that ends
  with bank 3 is followed by one that begins with it. On a87e2a7 the refusals of 1,000 and 1,500
  cycles were recovered in 1,764 and 2,645 cycles, and every port held 200 Gb/s. On the earlier
  RTL the block took 1.02 descriptors a cycle, 171.7 Gb/s on the slowest port, with no refusal.
- ``HASH_WIDTH`` 96 (its default in ``toeplitz_hash`` changed in the copy). A port then takes
  at most one frame in three cycles, 224 Gb/s. After the refusal of 1,200 cycles the block took
  1.333 descriptors a cycle, the four ports' own limit, and 666 frames were still due 3,000
  cycles after the release. No crossbar can recover that refusal within 3,000 cycles at that
  width. The ``workload`` run, which offers 200 Gb/s on a schedule for ``HASH_WIDTH`` 144, also
  fails there (``rx_tready`` falls). The block's width stays 144.

Before a87e2a7, three arbiters were tried with the slots and skid entries in place, on the same
bench order: a round robin that stays with a port while it still requests (up to 16 or 32
grants), a fixed priority, and a priority of each bank's own port. The first left the recovery
above 3,000 cycles (1.217 descriptors a cycle), and the other two starved the late port, whose
descriptors fill the gaps, so staged descriptors timed out with gap flags. Deeper landing FIFOs
at the top, 4, 8 and 16 entries per port and bank, recovered in 2,926, 2,768 and 1,065 cycles, at
up to 31,000 flops, which the strip between the macros cannot hold. The queues were therefore
moved into the partitions' FIFO register files.

Partition
---------

Stages: synthesis 24 s, placement 107 s, tree 108 s, clock stage 65 s, global route 75 s
(overflow 0, setup +30.5 ps and hold +9.8 ps at FF after its repair, estimates), detailed route
18.7 min (0 violations, 3 trunk guides lifted on 2 nets), repair stage with nothing to repair,
and the swap, final, GDS and view stages. 18,702 cells at synthesis (2,535.6 um2), 54.6% at
placement in the frozen 84.24 um core. Own checks:

.. code-block:: text

   scan-shift-rss_port: PASS 8 chains of 107 to 358 flops
   clock-tree-rss_port: PASS insertion / skew clk FF 168.6 / 30.2 ps, clk SS 267.3 / 43.1 ps, ring_clk FF 102.0 / 7.0 ps, ring_clk SS 161.4 / 8.7 ps (limits 350 / 80 ps)
   trunk-share-rss_port: PASS 91.2% of 1976.8 um of trunk on M5 M6 (limit 90%)
   scan-in-reach-rss_port: PASS each of 8 ports reaches only SI pins
   slvt-share-rss_port: PASS 0.4% SLVT, 91 of 25384 logic cells (limit 25.0%)
   flat-timing-rss_port: PASS setup WNS 51.4 ps, hold WNS 5.6 ps, worst of both modes at SS and FF
   flat-clock-rss_port: PASS clk 267.3 / 43.1 ps, ring_clk 161.4 / 8.7 ps, worst insertion / skew at SS and FF
   floorplan-rss_port: PASS 8 items
   reset-xcheck-rss_port: PASS checked 745 core and 74 ring cycles, 0 errors

The trunk share, 88.6% in the build of 20a1394, passes here with the same flow, so its pending
row was taken out. The sign-off command, run with ``--record``, read SIGNOFF PASS (28 checks
passed; frozen, antenna, rebuilt, levels, faults and record not applicable, the last because
the run wrote its 19 figures to ``runs/signoff.csv``):

.. code-block:: text

   setup          | +51.4 ps at SS, hold +5.6 ps at FF (sign-off's figures)
   drop/VDD       | 0.44843 % (at most 1.5), 3.14 mV at u_fifo.u_high.u_macro
   drop/VSS       | 0.69243 % (at most 1.5), 4.85 mV at u_fifo.u_low.u_macro
   slew/func/TT   | 33.001 ps (at most 45), ring_out_q[37]/CLK; 0 of 2600 pins over
   port_skew/func/SS/clk | 0.023247 ns (at most 0.05); 0 of 501 port registers over
   slew/func/SS   | 0 pins over; worst place2878/A 0.07007 ns (at most 0.09)
   power          | 21.962 mW on the run test=workload
   die_area_um2   | 7842.9 (at most 7843)

The model of the partition against its routed level is in the integration notes (Timing views).

Top
---

The top was synthesized (44,797 cells, 41,648 without buffers and ties, 6,695.7 um2) and placed
while the partition was built, and went on from its stitch stage once the partition's views
were written. Placement read setup +3.1 ps with a cell area of 8,814.1 um2 (7,926.6 in the build
of 20a1394), 60.6% of the core outside the macros.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure at SS
     - build of 20a1394
     - this build
   * - tree stage / clock stage / global route (min)
     - 26.9 / 5.2 / 25.9
     - 22.8 / 5.4 / 27.6
   * - setup WNS / TNS after the clock stage
     - -65.3 / -139.3 ps
     - -60.8 / -149.6 ps
   * - global route overflow, before and after its repair
     - 0, 0
     - 0, 0
   * - setup WNS / TNS after global route's repair (estimate)
     - -1.0 / -1.7 ps
     - -25.3 / -77.1 ps
   * - hold WNS at FF after global route's repair (estimate)
     - +9.7 ps
     - +4.7 ps
   * - trunk guides lifted before the detailed route
     - 103 guides, 167.0 um, on 45 nets
     - 135 guides, 218.9 um, on 58 nets
   * - detailed route
     - 0 violations after its 6th iteration, 79.9 min
     - 0 violations after its 6th iteration, 108.6 min, peak 31.8 GB

The router's counts after iterations 0 to 6 were 18,171, 2,503, 1,651, 50, 4, 4 and 0.

Global route's worst paths, read again on its database, end in bank 1's context stage and flow
macro write data (``g_bank[1].u_bank.ctx_data[24]`` at -25.3 ps, then -14.4 ps and -14.0 ps
into ``u_flow_low`` and -6.7 ps on two more context bits). The worst starts at
``cb_data_now``, whose clock arrives at 559.7 ps against 475.6 ps at the capturing register, so
84 ps of the tree's skew lie against it. This is outside the project's rule of 10 ps for starting
a detailed route. The run went on, since global-route parasitics read setup 20 to 25 ps
pessimistic against the extraction at this level (``runs/gr_rc_compare.rst``), and the repair
stage works on the extraction.

The repair stage's setup pass resized 188 cells and added one buffer, and left 6 endpoints
below its 10 ps margin, led by ``scan_lockup5_u_port0/D`` (RSZ-0062). Its hold pass added 138
buffers and resized 2 cells. The route of the changed nets then went as follows:

.. list-table::
   :header-rows: 1

   * - route
     - outcome
   * - 1, the changed nets
     - 621 and then 27 violations, then stopped on a pin without access
       (``g_bank[1].u_bank.in_data[86]/D``, DRT-1231)
   * - 2, with the nets of the violations and of that instance cleared
     - 655, 45, 25, and then 18 violations in each of its iterations 3 to 19
   * - 3, every net from its guides
     - started once the stage's 60 minutes for the routes of changed nets were spent; stopped
       unfinished, for time

The 18 violations of the second route were 5 shorts, 4 metal spacing, 4 cut spacing and 5
end-of-line rules, on M6 and V5 (11), M3 (4), M2 (2) and M5 (1). Ten of them lie against the VDD
or VSS straps, among them ``port_data[221]`` on M3 just above partition 1's north edge, and two
are shorts between signal nets on M2.

So the top has no final database in this build. Its swap, final timing, GDS and views, its own
checks, flat timing across the levels and its sign-off did not run, and ``runs/signoff.csv``
holds the partition's new row and still the top's row of 63d1946.

What was not run
----------------

- Everything of the top after its repair stage's routes, as above.
- The partition's sign-off ran with the bench of a87e2a7, before the runs of 16 were folded into
  ``skewed_spray`` (9d02f90). The partition's bench runs do not include ``skewed_spray``, and the
  fold changed only that run's code. The function checks of both levels were run on 9d02f90
  (``runs/verification.rst``).
- No timing view of the top was written, so the top's model figures in the integration notes
  are those of the sixth pass.

Repair stage of 3870113 on the routed top of 20a1394
-----------------------------------------------------

Before the new build, the repair stage of 3870113 ran on the routed top of the build of 20a1394
(``make backend`` of the top in that build's folder), where it had stopped twice before. The
setup pass stopped on RSZ-0074 as before and ran again without buffering and cloning. The
incremental global route of the changed nets again read one overflow on M2, which the stage now
lets through, and the route of the changed nets (970 nets, 311 of them kept rule nets routed
without their rule) ended with 0 violations after 35.1 minutes. The stage added 391 cells and
resized 172, and read setup 0.0 ps (no endpoint below 0) and hold +7.9 ps at FF on its
estimates, with 13 slew or capacitance misses on them. The build was stopped in its swap stage,
since that RTL had been replaced.

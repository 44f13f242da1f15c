Clean ``make signoff`` of 63d1946
=================================

This run built both levels from a clean clone of 63d1946 with an empty build folder, then ran
the project's own checks, the sign-off command at each level and ``make pending-check``, as
``make signoff`` does. 63d1946 differs from 8537fb9 (``runs/top_eighth_pass.rst``) only in
``signoff/pending``, without the stale rows ``rss_top:slack`` and ``flat-timing-rss_top``, and
in documents. It changes no input of the flow. Thread counts were pinned as in the make file:
6 for each stage and 8 for the router.

Result
------

``make signoff`` exited 0 after 15,465 s (4 h 18 min):

.. code-block:: text

   SIGNOFF PASS rss_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rss_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks: PASS
   make signoff: 15465 s
   rc=0 took 15465

The ``lock`` check passed at both levels, with the die-area goals in (``goals`` 3 of 3 at the
top).

Same layout as the run of 8537fb9
---------------------------------

The final DEF of each level (``6_final.def``) is byte for byte the same as that of the clean
run of 8537fb9, compared with ``cmp``. The layout picture drawn by ``flow/picture.py`` from
this run's final DEF is the same file as ``rss_top_eighth_pass.png``. The GDS files differ in
their bytes, which was not looked into further; the sign-off figures below are the same.

Every figure that both runs report is the same. Figures are at SS in ``func`` unless a corner is named:

.. code-block:: text

   setup/func/SS  | 0 ns (at least 0), g_bank[0].u_bank.rd_data[10]/QN to scan_lockup0_u_port0/D
   hold/func/SS   | 0.013049 ns (at least 0), u_port1/scan_out[7] to scan_lockup7_u_port2/D
   hold/func/TT   | 0.007877 ns (at least 0), u_port1/scan_out[7] to scan_lockup7_u_port2/D
   hold/func/FF   | 0.00992 ns (at least 0), g_bank[1].u_bank.ctx_data[118]/QN to g_bank[1].u_bank.ctx_data[99]/SI
   setup/shift/SS | 0.076872 ns (at least 0), ring_rst_n to u_port3/ring_rst_n
   drop/VDD       | 0.74029 % (at most 1.5)
   drop/VSS       | 0.88743 % (at most 1.5)
   slew/func/TT   | 29.91 ps (at most 45), g_bank[3].u_bank.rd_data[16]/CLK; 0 of 9801 pins over
   port_skew/func/SS/clk | 0.017186 ns (at most 0.05); 0 of 287 port registers over
   total          | 183.4 mW on the run test=workload, mode func, corner TT

   clock-tree-rss_top:  clk SS 578.9 / 53.4 ps, FF 374.8 / 37.5 ps; ring_clk SS 469.1 / 41.1 ps
   flat-clock-rss_top:  clk 578.9 / 73.7 ps, ring_clk 469.1 / 43.4 ps (limits 590 / 100)
   flat-timing-rss_top: setup WNS 0.0 ps, hold WNS 4.0 ps, worst of both modes at SS and FF
   trunk-share-rss_top: 92.2% of 20212.2 um of trunk on M6 M7 (limit 90%)
   slvt-share-rss_top:  0.4% SLVT, 277 of 61671 logic cells (limit 25.0%)

The partition read setup +33.7 ps and hold +4.6 ps in sign-off, 21.93 mW, SIGNOFF PASS.

Stages of the top
-----------------

Global route read the same summary as before: overflow 0, setup -36.2 ps before its repair and
-10.2 ps (TNS -34.3 ps) after it, hold at FF -18.4 ps before and +9.8 ps after, with 449 hold
buffers. The rule for starting a detailed route is within 10 ps, so this is 0.2 ps outside it,
as in the run of 8537fb9. The detailed route went on, as ``make signoff`` runs every stage.

This run's global-routed database was then read in a scratch session. The session routed it
again globally with the stage's layer settings and timed it with ``scan_en`` held at 0. It put
the worst setup paths at ``scan_out[6]`` (-3.5 ps), from partition 3's scan output to the west
edge, and at ``g_bank[2].u_bank.ctx_data[56]/D`` and ``command_stamp[58]/D`` (-1.4 ps each).
Hold at FF was +7.6 ps at worst. The earlier build of the flow of e887750 read the same in such a
session, to within 0.01 ps on every line. The stage's own figure of -10.2 ps was read after its
incremental route that follows the repair, and the session's fresh route read 6.7 ps better.
Which nets the two routes lay differently was not read. The session script is a scratch
script, not part of the flow.

The detailed route ended with 0 violations (78.7 min). On the extraction, the repair stage read
hold -3.3 ps at FF. It added 534 hold buffers and resized 152 cells. It routed 1,239 changed
nets clean at the first attempt, in 23.9 min. So the retries of 8537fb9 were again not
exercised.

Hold buffers
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - rss_port
     - rss_top
   * - clock stage
     - 3,261
     - 6,777
   * - global route
     - 132
     - 449
   * - repair stage
     - 0
     - 534

Time
----

The sums below are of the make log's stage times:

- The partition's stages took 20.9 min, 13.7 of them in the detailed route.
- At the top:

  .. list-table::
     :header-rows: 1

     * - stage
       - time
     * - placement
       - 4.1 min
     * - tree stage
       - 39.9 min
     * - clock stage
       - 5.2 min
     * - global route
       - 25.2 min
     * - detailed route
       - 78.7 min
     * - repair stage
       - 28.7 min

- The top's sign-off ran beside its own checks. Its longest check (``routing``) ended after 33.4 min.

This run was 28 minutes faster in all than the run of 8537fb9, on the same layout. It shared the machine
only with the scratch session above, which ran for about 10 minutes during the detailed route.

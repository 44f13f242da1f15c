Eighth pass: clean ``make signoff`` of 8537fb9
==============================================

This run built both levels from a clean clone of 8537fb9 with an empty build folder, then ran
the project's own checks and the sign-off command at each level, as ``make signoff`` does. It is
the first clean build on the present flow: the clock plan of 9b06c86, the partition views with
the long-life derates (e887750, 97e5d23), the routed-level sessions that read the extraction
before the SDC (a949742, eed4a41), and the repair stage that routes only the nets it changes
(158dda4), with its retries from 8537fb9. Figures are at SS in ``func`` unless a corner is
named, and timing through the SRAMs rests on typical-only views.

Result
------

``make signoff`` took 17,153 s (4 h 46 min) and exited 2. Both failures were stale rows of
``signoff/pending``, with nothing failing under them:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 470 s
         fail pending/*: nothing fails under the pending row rss_top:slack: remove the row
   flat-timing-rss_top: PASS setup WNS 0.0 ps, hold WNS 4.0 ps, worst of both modes at SS and FF, but signoff/pending still lists it (stale row)
   SIGNOFF PASS rss_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL rss_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

Both rows were then removed. The top's sign-off was run once more on the same databases, from a
clone of the same commit with that list (``signoff run signoff/rss_top.toml -j 6``), and
``make pending-check`` was run on the same own-check results; the outcome is in the last section.
The ``lock`` check passed at both levels in this run.

Stages of the top
-----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure at SS
     - seventh pass (flow of 158dda4)
     - this run
   * - setup WNS after the clock stage
     - -79.1 ps
     - -78.2 ps
   * - hold buffers at the clock stage
     - 6,232
     - 6,777
   * - global route overflow
     - 0
     - 0
   * - setup WNS / TNS after global route's repair
     - -1.3 / -2.9 ps
     - -10.2 / -34.3 ps
   * - hold WNS at FF after global route's repair
     - +8.9 ps
     - +9.8 ps
   * - hold buffers at global route
     - not counted
     - 449
   * - detailed route
     - 0 violations
     - 0 violations, 89.5 min
   * - repair stage, before: setup / hold at FF (extraction read first)
     - 0.0 / +2.0 ps (SDC read first)
     - 0.0 / -3.3 ps (``u_qm0.g_fifo[0].g_entry[0].stored[30]/SI``)
   * - repair stage: cells added / resized, nets routed again
     - nothing repaired
     - 535 (534 hold buffers) / 152, 1,239 nets
   * - repair stage's route
     - none
     - first route clean (0 violations), 27.6 min
   * - repair stage, after: setup / hold at SS, hold at FF
     - 0.0 / +18.4 / +2.0 ps (nothing repaired)
     - 0.0 / +13.0 / +9.9 ps

Global route read setup -10.2 ps, 0.2 ps outside the 10 ps rule for starting a detailed route.
An earlier build of the flow of e887750 gave the identical summary at this stage. A second
global route of that build's database, in a scratch session, put the worst setup paths at
``scan_out[6]`` (-3.5 ps), from partition 3's scan output across the die to the west edge, and
at two register paths in the bank logic (-1.4 ps). This run's own database was not read that
way. The detailed route went on without a change, because the miss was 0.2 ps and setup had
gained between global route and the extraction on the fifth to seventh passes. On the
extraction the setup slack of the registers was +12.2 ps.

The repair stage now sees what sign-off sees. It read hold -3.3 ps at FF on the same scan input
path that failed sign-off in the seventh pass, and its repair to the 10 ps margin added 534
hold buffers on 540 endpoints. The route of the changed nets stopped on no pin this time, so the
retries of 8537fb9 were not exercised. The swap stage found nothing to swap.

Sign-off of the top
-------------------

Every check but ``slack`` passed in the first run. Under ``slack`` nothing failed, and the only
failing item was the stale row:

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

The setup figure of 0 ps is the lock-up latch at partition 0's chain 0, which borrows; the
registers have +12.2 ps. The ``drc`` check ran the deck on 173 of the die's 861 windows, as it
does on every run.

Own checks of the top
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - seventh pass
     - this run
   * - flat timing, setup at SS
     - -33.2 ps (miss)
     - 0.0 ps at the same lock-up latch (pass)
   * - flat timing, hold (worst of SS and FF, both modes)
     - -11.7 ps at FF (miss)
     - +4.0 ps at FF, ``rx1_tuser[37]`` into partition 1 (pass)
   * - flat clock, ``clk`` insertion / skew
     - 582.1 / 78.3 ps
     - 578.9 / 73.7 ps (pass, limits 590 / 100)
   * - flat clock, ``ring_clk``
     - 475.4 / 51.8 ps
     - 469.1 / 43.4 ps (pass)
   * - clock check, ``clk`` at SS
     - 582.1 / 57.0 ps
     - 578.9 / 53.4 ps (pass)
   * - trunk on M6-M7
     - 92.1% of 20,202.6 um
     - 92.2% of 20,212.2 um (pass)
   * - SLVT share
     - 0.2%
     - 0.4%, 277 of 61,671 logic cells (pass)
   * - scan shift, floorplan, four-state reset (netlist and RTL)
     - pass
     - pass; chains of 520 to 2,849 flops

The flat setup miss of the seventh pass, from the top's ``clearing`` register into each
partition's FIFO, is gone: the top's repairs now time the partition's inputs on views with the
long-life derates. The partition read the same figures as in every run since the release:
SIGNOFF PASS, setup +33.7 ps and hold +4.6 ps in sign-off, flat timing +33.7 / +4.0 ps.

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

On 15 cores with the make's pinned thread counts (6 for each stage, 8 for the router):
the partition's stages from synthesis to its views took 30.6 minutes, of which the detailed
route took 19.5. At the top, placement took 5.7 min, the tree stage 44.9, the clock stage 5.0, global
route 22.8, the detailed route 89.5, and the repair stage 33.0 (27.6 in its route). The top's
sign-off ran beside its own checks, and its longest check (``routing``) ended after 30.6 min.

Re-run with the stale rows removed
----------------------------------

The top's sign-off on the same databases, with the stale row gone, passed every check in
1,944 s (``lock`` included):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 479 s
   SIGNOFF PASS rss_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make pending-check`` on the run's own-check results, with both rows gone, read
``own checks: PASS`` (rc 0). So on this build both levels read SIGNOFF PASS and every own check
passes. The ``make signoff`` command itself exited 2 on the stale rows, and no clean
``make signoff`` has yet run on the commit that removed them, which changes no input of the
flow (only ``signoff/pending`` and documents).

A clean ``make signoff`` of that commit, 63d1946, later exited 0 with SIGNOFF PASS at both
levels, on final DEFs byte for byte the same as this run's (``runs/clean_signoff_63d1946.rst``).

The layout picture is ``rss_top_eighth_pass.png``, written by ``flow/picture.py`` from this
run's final database.

.. image:: rss_top_eighth_pass.png
   :width: 100%

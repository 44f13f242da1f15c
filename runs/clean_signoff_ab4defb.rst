Clean build of ab4defb
======================

Both levels were built on the RTL of a87e2a7, whose crossbar and ring node mends need no change,
and the flow of ab4defb. The top's build of 5e7d806 held the partition of a87e2a7 and failed
sign-off's electrical check on six clock pins of one landing entry's gated clock (98.3 ps at SS),
missed the flat setup and hold by 1.1 and 1.9 ps and ``clk`` insertion by 3.9 ps, and its repair
stage left 18 violations by the router's count (``runs/clean_signoff_a87e2a7.rst``). The flow now
differs in four ways:

- The tree stage puts the shared run of the ``clk`` trunk (its root and three repeaters, BUFx24)
  in the repair flavour, since every sink of both levels lies behind it.
- Global route first runs a clock session of its own. A clock net above the leaves whose worst
  load reads over 42 ps on global-route parasitics gets a copy of its buffer beside it for the
  loads on one side of their median, and a clock gate's net over 42 ps gets the next larger gate,
  in up to three rounds.
- The repair stage makes the same splits on the extraction. A clock gate in front of a split
  goes up one size, and a macro's clock buffer whose output reads over 45 ps gets a copy for one
  of the macro's two clock pins.
- The tree stage lets a buffer below one that splits wait for the next round, and the top's
  detailed router runs on 12 threads (8 before). Every other stage runs on 6, as before.

Build
-----

The build ran in a clone whose build folder was seeded from a build of c00f85d's flow, and each
stage ran again where the content of its inputs had changed. The partition ran from its tree
stage on at bf8c868 and from global route on at 6f605e8 and again at b1a8044, which gave the same
databases, and no later commit changed them. The top ran its stitch, tree and clock stages at
6f605e8 and global route to the repair stage at b1a8044. Its repair stage and every stage after
it ran at ab4defb, in a copy of that folder, because the repair stage of b1a8044 left 11 clock
pins over the limit (below). The copy's first repair run, at b8c6f18, stopped on three macro
clock nets without wire parasitics, which ab4defb mends, and its first run at ab4defb was killed
by the kernel for memory. No stage before the repair stage reads a file that changed between
b1a8044 and ab4defb.

A second clone built from an empty folder at 6f605e8, and went on at b1a8044: the partition to
its views, and the top to its clock stage. Its databases are byte for byte those of the first
clone, the partition's GDS has the same geometry (KLayout's layout compare) and its SPEF differs
only in its date line. The top's global route and later stages ran in the first clone alone.

Partition
---------

The partition's clock session split two nets on global-route parasitics, the FIFO read clock's
root (16 BUFx24 loads, 45.4 ps, then 29.4 and 25.6 ps) and a level-2 net of the register tree
(43.7 ps, then 32.5 ps). Global route read 0 overflow and, after its repair, setup +32.2 ps at
SS and hold +9.8 ps at FF. The detailed route ended with 0 violations, and the repair stage found
nothing to repair on the extraction (setup +50.3 ps, hold +6.1 ps at FF, no clock net over its
target), so the swap and final stages kept that database. Own checks:

.. code-block:: text

   scan-shift-rss_port: PASS 8 chains of 107 to 358 flops
   clock-tree-rss_port: PASS insertion / skew clk FF 164.2 / 27.1 ps, clk SS 262.2 / 41.4 ps, ring_clk FF 101.8 / 7.8 ps, ring_clk SS 158.8 / 7.5 ps (limits 350 / 80 ps)
   trunk-share-rss_port: PASS 91.7% of 1983.6 um of trunk on M5 M6 (limit 90%)
   scan-in-reach-rss_port: PASS each of 8 ports reaches only SI pins
   slvt-share-rss_port: PASS 0.4% SLVT, 91 of 25292 logic cells (limit 25.0%)
   flat-timing-rss_port: PASS setup WNS 50.3 ps, hold WNS 5.5 ps, worst of both modes at SS and FF
   flat-clock-rss_port: PASS clk 262.2 / 41.4 ps, ring_clk 158.8 / 7.8 ps, worst insertion / skew at SS and FF
   clock-transition-rss_port: PASS worst clock transition 43.9 ps (limit 45), both modes at SS and FF
   floorplan-rss_port: PASS 8 items
   reset-xcheck-rss_port: PASS checked 745 core and 74 ring cycles, 0 errors

The sign-off command, run with ``--record`` in the clean clone, read SIGNOFF PASS (28 checks
passed; frozen, antenna, rebuilt, levels, faults and record not applicable, the last because the
run wrote its 19 figures to ``runs/signoff.csv``): setup +50.3 ps at SS, hold +5.5 ps at FF, 17,012
cells, die 7,842.9 um2, 21.95 mW on the workload.

Top
---

The tree stage read 0 of 12,807 sinks and 4 clock nets over 45 ps in its placement estimate,
worst 50.5 ps on the root of ``u_xbar.g_landing[1].g_entry[3].head_clock``, and ``clk`` 554.8 ps at the own
sinks at SS. It put the four trunk buffers at SLVT. Its split of that landing root read
50.4 ps before and after, and was undone, as in the tree stage of 3c324a4. Letting the buffers
below wait for the next round did not change that reading, while in a scratch session on the
tree database of 3c324a4 the same halving took the net from 50.5 to 32.1 and 29.5 ps. Why the
stage reads no change has not been found. The clock session of global route takes such nets instead.

Global route read those nets higher than the tree's estimate. The clock session split 15 nets in
its first round, among them that landing root (65.0 ps, then 35.3 and 41.0 ps) and bank 2's
read and CA-stage roots (50.8 and 55.7 ps), and the splits put seven ICGx2 outputs at 47.1
to 50.1 ps. The second round took those gates to ICGx4 (27.6 to 30.1 ps) and split three more
nets, and no clock net was left over 42 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure at SS
     - build of a87e2a7
     - this build
   * - stage time: tree, clock stage, global route with its clock session (min)
     - 22.8, 5.4, 27.6
     - 17.9, 4.8, 4.2 + 25.7
   * - setup WNS / TNS after the clock stage
     - -60.8 / -149.6 ps
     - -73.7 / -1,401.2 ps
   * - setup WNS / TNS after global route's repair (estimate)
     - -25.3 / -77.1 ps
     - -7.1 / -26.5 ps
   * - hold WNS at FF after global route's repair (estimate)
     - +4.7 ps
     - +8.1 ps
   * - global route overflow, before and after its repair
     - 0, 0
     - 0, 0
   * - detailed route
     - 0 violations after its 6th iteration, 108.6 min on 8 threads, peak 31.8 GB
     - 0 violations after its 6th iteration, 62.5 min on 12 threads, peak 32.4 GB

The router's counts after iterations 0 to 6 were 17,856, 2,272, 1,450, 43, 2, 2 and 0.

The repair stage of b1a8044 found on the extraction setup -5.8 ps at SS, hold -0.6 ps at FF and
five clock nets over 42 ps (up to 45.4 ps on a net of bank 3's CB-stage clock), which it split. It added
478 cells and resized 193, and its route of the 1,170 changed nets ended with 0 violations after
20.5 minutes. The swap stage then brought setup to 0 ps (a borrowing lock-up latch, +9.9 ps at the
registers) and hold to +0.3 ps at FF. The flat timing passed setup and hold and read ``clk``
insertion 560.7 ps, but 11 of 31,071 clock pins were over 45 ps at SS:

.. code-block:: text

   FAIL func  SS clock_slew worst   56.3 ps at clkbuf_split_18/A (limit 45), 11 of 31071 clock network pins over

   clkbuf_split_18/A                                                        56.3
   u_xbar.g_landing[0].g_entry[2].u_head_gate.u_icg/GCLK                    56.2
   u_xbar.g_landing[1].g_entry[3].u_head_gate.u_icg/GCLK                    56.0
   clkbuf_macro_g_bank__2___u_bank_u_flow_high_u_macro/Y                    47.8

Two of the stage's splits had given an ICGx2 a third BUFx24, and three macro clock buffers, BUFx24
already, read 47.6 to 47.8 ps at their own outputs into the two clock pins of a register file.
ab4defb takes a gate in front of a split one size up and gives each such macro buffer a copy for
one of its pins. The first run of that stage was killed for memory, with a sign-off run of the
earlier database beside its router, and the second ran alone. It made the same five splits,
took the two gates to ICGx4 and split the three macro buffers. Its route of the 1,177 changed
nets ended with 0 violations after 23.3 minutes:

.. code-block:: text

   before_setup_wns_SS_ps               -5.8
   before_hold_wns_FF_ps                -0.6
   before_clock_nets_over_target        5
   before_macro_buffers_over_limit      3
   clock_gates_resized_in_front         2
   macro_clock_buffer_splits            3
   route_1_violations                   0
   after_setup_wns_SS_ps                -22.8
   after_hold_wns_FF_ps                 -3.8

The swap stage moved 105 cells to SLVT and read setup 0 ps at SS (+9.9 ps at the registers) and
hold +0.2 ps at FF; shift mode needed no swap (setup +76.4 ps, hold +10.1 ps at FF). The final
timing read no electrical miss in either mode. GDS and views were written and the view check
passed.

Own checks of the top:

.. code-block:: text

   scan-shift-rss_top: PASS 8 chains of 535 to 3239 flops
   clock-tree-rss_top: PASS insertion / skew clk FF 360.3 / 41.3 ps, clk SS 548.1 / 67.2 ps, ring_clk FF 294.5 / 34.0 ps, ring_clk SS 462.7 / 48.5 ps (limits 590 / 100 ps)
   trunk-share-rss_top: PASS 92.1% of 24425.4 um of trunk on M6 M7 (limit 90%)
   slvt-share-rss_top: PASS 0.6% SLVT, 424 of 72815 logic cells (limit 25.0%)
   flat-timing-rss_top: PASS setup WNS 0.0 ps, hold WNS 0.2 ps, worst of both modes at SS and FF
   flat-clock-rss_top: PASS clk 548.1 / 67.6 ps, ring_clk 462.7 / 48.5 ps, worst insertion / skew at SS and FF
   clock-transition-rss_top: PASS worst clock transition 44.3 ps (limit 45), both modes at SS and FF
   floorplan-rss_top: PASS 10 items
   reset-xcheck-rss_top: PASS checked 745 core and 74 ring cycles, 0 errors
   reset-xcheck-rtl: PASS checked 745 core and 74 ring cycles, 0 errors

With the partition's verdicts from the clean clone, ``make pending-check`` read "own checks:
PASS", with only the bench's row ``model-replaced-flow`` left in ``signoff/pending``.

The flat figures at SS, with the partition copies on their own parasitics:

.. code-block:: text

   PASS func  SS clock_slew worst   44.3 ps at clkbuf_macro_g_bank__1___u_bank_u_flow_low_u_macro/Y (limit 45), 0 of 31077 clock network pins over
   PASS func  SS setup      WNS     0.0 ps, TNS      0.0 ps (g_bank[0].u_bank.ctx_next[1]/QN to scan_lockup6_u_port0/D)
   PASS func  FF hold       WNS     0.2 ps, TNS      0.0 ps (g_bank[3].u_bank.cb_data[29]/QN to g_bank[3].u_bank.ctx_data[29]/D)
   PASS func  SS clk        insertion  548.1 ps (limit 590), skew   67.6 ps (limit 100), 22680 sinks
        func  SS clk        rss_top   12688 sinks, mid arrival  437.4 to  504.6 ps, latest  548.1 ps
        func  SS clk        u_port0    2498 sinks, mid arrival  438.1 to  479.5 ps, latest  520.6 ps

Sign-off of the top
-------------------

The sign-off command, run with ``--record`` from the GDS on, read SIGNOFF FAIL: 28 checks
passed, levels failed, and frozen, antenna, rebuilt, faults and record were not applicable, the
last because the run wrote its 37 figures to ``runs/signoff.csv``:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail rss_port: no run of its own has judged this GDS; see 'signoff help levels'

The partition's recording run had been made in the clean clone, on a GDS of the same geometry
but other bytes. The partition's sign-off was therefore run again in the first clone (SIGNOFF
PASS, 29 checks passed, its 21 recorded figures matched), and then the top's, without
``--record``. That run read SIGNOFF FAIL on record alone, with 29 checks passed (frozen, antenna,
rebuilt and faults not applicable):

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       38 of 39 items passed, 0 s
           fail power_mw: 190.55, recorded as 102.76 (within 2.06)

The top's power counts each partition copy with its own run's power, so the recording run,
which found no partition run, had recorded the top alone. The build of 5e7d806 had recorded
190.0 mW. A third run, with ``--record`` and the partition's run in place, was stopped with
every other run on the machine after 2,470 s, when it had passed every check up to and
including sdc. A fourth, the same, read SIGNOFF PASS in 3,006 s, 29 checks passed; frozen,
antenna, rebuilt, faults and record were not applicable, the last because it wrote its 37
figures to ``runs/signoff.csv``, the power figure now 190.546 mW. Its last lines:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 3006 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       37 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rss_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are those of the second run; the second run's report:

.. code-block:: text

   setup          | 0 ns at SS, port_credit[2]/QN to scan_lockup0_u_port0/D (a borrowing lock-up latch)
   output setup   | +23.8 ps at SS, u_port3/scan_out[2] to scan_out[2]
   hold           | +0.2 ps at FF, g_bank[3].u_bank.cb_data[29]/QN to g_bank[3].u_bank.ctx_data[29]/D; +26.4 ps at SS
   slew/func/SS   | 0 pins over; worst place22228/A 80.6 ps (at most 90)
   slew/func/TT (clocks) | 25.0 ps (at most 45), g_store[0].u_store.age_current/CLK; 0 of 12775 pins over
   port_skew/func/SS/clk | 26.1 ps (at most 50); 0 of 287 port registers over
   drop/VDD       | 1.26 % (at most 1.5), 8.84 mV
   drop/VSS       | 0.89 % (at most 1.5), 6.21 mV at g_store[1].u_store.u_contexts.u_macro
   routing        | 0 rule violations, 0 shorts, 0 of 76795 signal nets open
   drc            | deck of 258 rules on 173 of the die's 861 windows, pass; lvs 7 of 7
   size           | 41630 cells, buffers and ties aside (at most 51000)
   die_area_um2   | 82373 (at most 82373)
   coverage       | 99.8 % lines, 99.6 % branches; mutants 27 of 30 and 18 of 20
   power          | 190.6 mW on the run test=workload (the first run, without the partitions, had 102.8 mW)

A sign-off run on the top of b1a8044 ran beside the repair stage's first run at ab4defb, whose
router the kernel then killed for memory, and it was stopped by hand after its mutants check. It
had passed every check it reached but electrical, which failed only because the pending row of
the top's slew miss had nothing left under it, and that row was removed.

The top's timing views against its routed level (``make views-compare``, run by the make file's
loop in the first clone): the model with the parent's derates matches the routed block within
5.2 ps at SS, TT and FF, the largest difference at the latest clock to output of ``rx0_tready`` at
SS (692.6 ps against 697.8 ps). The table is in the integration notes (Timing models against the
routed block).

``make signoff`` as one command
-------------------------------

``make signoff`` of 0ad11e6, run in the first clone with ``PORT_SIGNOFF_THREADS=12
SIGNOFF_THREADS=12`` on the built databases of ab4defb (the commits between change no stage's
inputs, so no stage ran again), printed none of its failure lines and ended after 4,763 s; its
exit status was not kept. The partition's sign-off took about 11 minutes and the top's, which
now waits for it, about 54 minutes, with the top's own checks beside it. Its lines:

.. code-block:: text

   SIGNOFF PASS rss_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rss_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own checks: PASS
   make signoff: 4763 s

Neither run recorded, so each compared its figures with ``runs/signoff.csv``: record passed 21
of 21 at the partition and 39 of 39 at the top. Every own check of both levels read PASS with
the figures above.

What was not run
----------------

- The partition's timing views were not compared with its routed level in this build; their
  last comparison is that of a87e2a7.
- The top's global route and later stages ran in one clone only. The clean clone's copy of the
  top stopped after its clock stage, byte for byte the same as the first clone's.
- The 18 router violations of the top's repair stage at 5e7d806 were not studied further: that
  database is gone, and this build's repair stage routed clean.
- ``make signoff`` did not build either level from an empty build folder: it ran in the first
  clone once every stage was built, so its backend steps had nothing to rebuild.

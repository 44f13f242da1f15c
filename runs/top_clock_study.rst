Top clock study: insertion, skew and trunk share at the tree stage
==================================================================

The release run of 667b1cd missed the top's clock targets in flat timing at SS: ``clk`` 615.1 ps
of insertion and 121.2 ps of skew, ``ring_clk`` 576.8 ps and 147.4 ps (limits 590 and 100 ps),
and 88.3% of 16,548.9 um of clock trunk on M6 and M7 (limit 90%). This study found where the
delay goes, changed the top's tree stage (``flow/tree.tcl``) and judged the change at the tree
stage, after the clock stage's repair and at global route, on the stitched top of dd05127. The
partition was not touched: ``make LEVEL=rss_port tree`` rebuilt a ``6_0_tree.odb`` identical byte
for byte with every version of the script, and no later stage of the partition ran.

The changed tree stage is not in this commit's flow. It waits for the answers to review rows C13
and C14, and every run below used a copy of the flow.

Where the release run's clock delay goes
----------------------------------------

We traced the late arrival at SS of the latest and earliest sinks of each clock, stage by stage,
on the tree stage's placement estimate (``6_0_tree.odb``) and on the routed, extracted top with
each partition copy on its own SPEF (the flat timing session), both of the release run.

.. list-table:: ``clk``, late arrival at SS (ps)
   :header-rows: 1

   * - segment
     - tree stage
     - routed, flat
     - growth
   * - pin to the own root (a BUFx4 balance buffer, then five BUFx4f and BUFx6f repair buffers over 190 um)
     - 235.6
     - 208.1
     - -27.5
   * - own root to bank 2's context clock gate (two levels, two delay buffers of the tree builder, a leaf)
     - 201.2
     - 220.1
     - +18.9
   * - that gate to ``ctx_data[22]``, the latest sink (three levels)
     - 144.2
     - 186.9
     - +42.7
   * - pin to the register tree's root (the same repair buffers, four delay buffers of the tree builder)
     - 308.4
     - 281.6
     - -26.8
   * - register root to a unit move's buffer
     - 100.2
     - 99.6
     - -0.6
   * - move, leaf and wire to ``drain_base[2]``, the earliest flop
     - 119.0
     - 100.1
     - -18.9
   * - move and macro buffer to bank 2's ``u_flow_high`` (earliest macro, 40 ps lead)
     - 111.7
     - 109.9
     - -1.8
   * - pin to the partition feed's centre buffer (root and three runs, 46 um each)
     - 159.9
     - 145.5
     - -14.4
   * - centre to a pair buffer (two runs, 33 um each)
     - 102.0
     - 95.0
     - -7.0
   * - pair buffer to the partition pin (leaf buffer)
     - 74.7
     - 68.6
     - -6.1
   * - inside the partition, pin to its latest sink
     - 283.6
     - 260.0
     - -23.6

The feed, the trunk and the register tree, all of them runs of BUFx24 on M6 and M7, lost 9 to
12% of their delay after routing. The extraction gives their nets 17 ohm and 0.105 to 0.126 fF
per um with the via stacks and the double spacing, against the placement estimate's 12.2 ohm and
0.162 fF, so each stage drives less load. The nets that grew are the tree builder's delay nets
and leaf nets: the net from ``delaybuf_12_clk`` to ``delaybuf_13_clk`` added 11 ps, and the leaf
net of bank 2's context clock, which the global route took around the slot macro, reached
138.9 ps of transition at ``clkbuf_leaf_18`` (54.5 ps estimated), so that the three levels below
the gate added 42.7 ps. The repair stage made
other sinks earlier: it split the 64.9 ps leaf net of ``drain_base[2]``, which then came 46 ps
sooner than estimated and became the earliest flop. The partition's inside was 23.6 ps shorter
flat than in its own report, where the SDC's BUFx4 drives its clock pin.

So the release run's insertion came from depth rather than from growth. The own root switched
208 ps after the edge because its trunk was five signal buffers at 38 um, behind a 39 ps balance
buffer, and the partitions' feed took eight BUFx24 stages and a leaf to reach the pins at
309 ps.
The skew came from the own tree's tails: the macros, 40 ps ahead by design, lay up to 71 ps below
the own median (36 ps on average), and the tree stage had left the units 97 ps apart (439.0 to 535.9 ps), since a
late unit could only move up its own branch. ``u_port0``'s ``clk`` lockups and the ring clock's
lockups hung on leaf nets of the band through repair buffers, up to 120 ps after their units'
other sinks. The balance also drifted: at the tree stage the own sinks came 11.4 ps before the
partitions, and after routing 26.4 ps after them, because the feed shrinks and the own tree
does not.

The trunk share missed on length off the layers in two forms. A few long nets ran on M4 and M5
(``delaynet_30_clk`` 176.3 um, a split delay net 130.1 um, three unit moves 35 to 46 um), and
each of the 599 trunk nets has about 2.3 um of pin access on M2 to M5. The global route's
guides show the first kind only: on the release run they put 96.3% of the trunk on M6 and M7,
against 88.3% routed.

Changes
-------

All in the top's branch of ``flow/tree.tcl``:

- The tree builder's repair buffers come off the clock pins' nets after the tree is built, and
  one trunk per clock runs from a root at the pin to the feed's branch point above the row's
  centre, with a BUFx24 every 55 um at most. The own roots hang on its end through runs of their
  own, and the feed's root stands there, so both share the path from the pin (review C1). The
  stage fails if a clock pin drives anything but its trunk's root.
- The feed's hop is 55 um instead of 50 um, so that a pair's 100.4 um run takes one repeater
  instead of two and a ``clk`` leaf's 50.6 um run none. The feed's root stands at the branch
  point and is its centre buffer as well.
- Balance delays on the own side go at the trunk's end in front of the own roots (review C2).
  They are added one at a time, each at the input side of those already there, while each
  brings the gap nearer zero, and the first own one is a BUFx12. The count from the first
  buffer's step had overshot, because that buffer drives the whole side (52.5 ps, then 25 ps).
- The balance aims the own sinks 30 ps before the partitions at the tree stage, for the drift
  above.
- A late unit may also move to the input of any buffer of its clock's tree within 150 um, not
  only up its own branch, and a move is predicted at 0.6 ps per um of run instead of 0.5.
- Each lockup latch farther than 30 um from its driver gets a run from its trunk's end and a leaf
  of its own, and the repair buffers that fed it come out (review C7).
- The macros' lead is 20 ps instead of 40 ps.
- The stage writes ``6_0_tree.units.rpt``, every unit's mean arrival against its target.

Results
-------

Every run below started from the same stitched top of dd05127, with the partition's routed views
of the release run. The first column is the committed flow. Run C had every change above except
the lockup runs and the 30 ps aim, and run D is the flow as it now stands. An earlier run of the
changed stage put the port registers' feed root on the ``clk`` pin through a misplaced delay
buffer and was dropped. At the tree and clock stages the figures are placement estimates, and
at global route the route's own parasitics after its repair. A clock report of the top counts
the partition pins as sinks, so its skew means little. The latest partition sink is the pin
plus the partition's own 283.6 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure at SS
     - dd05127
     - run C
     - run D
   * - ``clk`` partition pins, late (tree stage)
     - 357.6 to 359.7 ps
     - 305.0 to 306.5 ps
     - 310.5 to 311.9 ps
   * - latest partition sink (tree stage)
     - 643.3 ps
     - 590.1 ps
     - 595.5 ps
   * - ``clk`` own units after balancing (tree stage)
     - 439.0 to 535.9 ps, 16 moved
     - 455.5 to 504.7 ps, 84 moved
     - 455.5 to 504.7 ps, 84 moved
   * - own sinks' mean against the partitions' (tree stage)
     - 7.8 ps before, two delay buffers
     - 0.6 ps before, one
     - 37.7 ps before, none
   * - ``clk`` insertion at the own sinks (tree stage)
     - 652.8 ps (``u_port0``'s lockups)
     - 592.0 ps
     - 557.6 ps
   * - ``ring_clk`` partition pins, late (tree stage)
     - 369.1 to 372.7 ps
     - 300.7 to 303.7 ps
     - 300.8 to 303.8 ps
   * - ``ring_clk`` insertion at the own sinks (tree stage)
     - 601.5 ps (``scan_lockup7_u_port0``)
     - 603.2 ps (the same)
     - 452.1 ps
   * - ``ring_clk`` own side's balance delay (tree stage)
     - six buffers, 46.0 ps left
     - six, 5.0 ps left
     - four, 3.4 ps from the aim
   * - hold endpoints before repair (macro pins)
     - 4,345 (562)
     - 3,443 (583)
     - 3,383 (556)
   * - setup WNS / TNS after the clock stage's repair
     - -92.4 / -647.8 ps
     - -78.7 / -210.7 ps
     - -118.5 / -478.6 ps
   * - clock stage's slew and capacitance misses
     - 12
     - 11
     - 9

The worst setup path in all three runs is ``u_port3`` to ``scan_out[6]`` (review C12), whose
output budget counts from the port registers' mean clock. In run D the partitions come 37.7 ps
later than the own sinks at this stage, which takes that path from -78.7 to -118.5 ps. Paths in
the banks are within -30 ps in runs C and D, against -35.8 ps before. The two slew misses on
clock nets left at the clock stage are the inputs of bank 0's two flow-macro buffers (107.7 and
100.6 ps), which tap a leaf net 53 and 79 um from its driver, as on the release run.

Run D at global route, against the committed flow's global route on the same stitched top:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure at SS, after the global route's repair
     - dd05127
     - run D
   * - ``clk`` partition pins, late
     - 367.9 to 369.5 ps
     - 318.4 to 320.1 ps
   * - ``clk`` insertion at the own sinks
     - 692.4 ps (``u_port0``'s lockups)
     - 573.1 ps (``u_xbar.g_landing[2]`` skid)
   * - ``clk`` own sinks, mid arrival
     - not read
     - 445.0 to 525.6 ps (mean 499.6 ps), macros 466.5 to 510.2 ps
   * - ``ring_clk`` insertion at the own sinks
     - 597.4 ps (``scan_lockup7_u_port0``)
     - 457.6 ps
   * - ``ring_clk`` own sinks, mid arrival
     - not read
     - 386.7 to 423.8 ps, partition pins 284.9 to 288.6 ps
   * - setup WNS / TNS
     - -3.1 / -11.5 ps
     - -21.2 / -21.2 ps
   * - hold WNS at FF
     - +7.0 ps
     - +9.7 ps
   * - clock buffer and gate inputs over 80 ps
     - 11
     - 10
   * - overflow
     - 0
     - 0
   * - trunk on M6 and M7 in the route's guides
     - not read
     - 99.6% of 18,875 um, 734 nets

The figures after routing can only be projected, with the release run's ratios from global
route to the flat extraction (0.893 on the partition pins' late arrival, 0.91 on the own sinks,
and the partition's inside 260.0 ps flat). That gives ``clk`` about 286 ps at the pins and
546 ps at the latest partition sink, with the own sinks at most about 523 ps, so insertion near
546 ps against 590 ps. For skew the partitions' sinks come to about 453 to 505 ps in mid
arrival. The own sinks lay 10.7 ps before the partitions' mean at global route, and on the
release run they moved 15 ps further before it from global route to the extraction, so they
would end about 26 ps before it, at roughly 422 to 476 ps, and ``drain_base[2]`` of bank 0 at
about 402 ps. That is 83 ps of skew, or about 103 ps with that one flop. The ring clock comes to
about 423 ps of insertion and under 40 ps of skew. With ``-resistance_aware`` routing the own
tree no longer drifts later than the feed, so the 30 ps aim, taken from the release run's
route, is now about 25 ps too much.

The trunk share cannot be read before the detailed route. The guides put 99.6% on M6 and M7,
against 96.3% for the release run, whose routed share was 88.3%: the long nets on M4 and M5 are
gone. The rest of the release run's loss was pin access, about 2.3 um on M2 to M5 for each
trunk net, and run D has 734 trunk nets against 599, so the routed share would be near 91%.

What was not run
----------------

No detailed route, extraction, repair stage, flat timing, clock check, trunk-layer check or
sign-off ran on run D, so its insertion, skew, trunk share and clock transition after routing
are projections. Clock transition at TT was not read at any stage. Run C did not go to global
route. Still open:

- ``drain_base[2]`` of bank 0 is 55 ps before the own sinks' mean at global route, as it was
  after the release run's repair stage. Its leaf net also feeds bank 0's two flow-macro buffers,
  whose inputs see 100.6 and 107.7 ps at the clock stage.
- The balance aim should drop from 30 ps to about 5 ps once a routed run confirms the drift.
- ``u_port3`` to ``scan_out[6]`` misses setup by 118.5 ps at the clock stage (review C12).

Macro units and clock transition (run E)
----------------------------------------

Run D still let two macros escape the balance (review C13). The tree builder had hung
``drain_base[2]`` of bank 0 on ``clknet_3_2_0_clk_regs``, a net that also drives ten leaf
buffers, and both of bank 0's flow-macro buffers tapped that net. The unit walk stops at the first
buffer whose net reaches a flop, so ``clkbuf_3_2_0_clk_regs`` became one unit of 125 sinks with
the two macros inside it, and the units report listed 12 of the 14 macros. The two were clocked
43 to 47 ps after their target and set the stage's insertion of 557.6 ps.

The top's branch of ``flow/tree.tcl`` now does the following:

- After the tree is built, every flop on a net that also drives buffers moves onto the nearest
  leaf below that net. On the stitched top that moved 13 flops: ``drain_base[2]`` onto
  ``clkbuf_leaf_0_clk_regs``, and 12 ring clock flops (nine ``ring_out`` flops, ``ring_core_rst_n``,
  ``u_ring_reset.stage`` and ``scan_lockup7_u_port2``) onto leaves of the ring tree.
- A macro buffer never taps a net that drives a flop, and the unit walk takes every macro buffer
  as a unit of its own, whatever drives it.
- A macro that is still more than 10 ps from its target after the delay rounds tries each size
  of the delay buffer in front of it and of its own buffer (never smaller than its own), because
  one delay buffer can move a macro by more than the 20 ps window.
- The stage fails when its units list holds fewer macros than the top has (14), or when a macro
  ends more than 10 ps from its target.

The clock transition limit never reaches the sinks in the flow's sessions (review C19). The SDC
sets ``set_max_transition -clock_path 45 [all_clocks]``, but the slew check of a session loaded
as the clock stage does gives every clock pin the 90 ps data limit::

    Pin                                   Limit   Slew  Slack
    clkbuf_macro_g_bank__0___u_bank_u_flow_high_u_macro/A   90.0  107.7  -17.7 (VIOLATED)

Setting the limit on the pins or nets by name is refused by the timer (``[ERROR STA-0100]
unsupported object type Pin``, and the same for ``Net``), so the limit was not applied. Instead
the tree stage and the clock stage now count the clock sinks above 45 ps (the larger of the rise
and fall transition over both corners, which is the SS figure). The clock stage writes them to
``6_1_cts.sink_transition.rpt`` and both stages put the count in their summaries.

Run E is ``make LEVEL=rss_top tree cts`` with these changes, from the same stitched top as run D.
The tree stage failed on its own new check, so the clock stage and global route did not run::

    tree: macro_units                  14 of 14 macros, worst 12.2 ps from the target
    Error: tree: 14 macro units of 14, more than 10 ps from the target:
      clkbuf_macro_g_bank__3___u_bank_u_slots_u_macro (455.5 ps against 467.7 ps)

Every macro is now a unit, and bank 0's two flow macros land 7.5 and 9.3 ps after their target
instead of 43 to 47 ps. Bank 3's slot macro ends where it ended in run D (455.5 ps), and the trim
found no size that brought it nearer, which we do not understand yet. That miss was already in
run D, where no check caught it.
The figures below are from the tree stage's reports, placement estimates at SS.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure at SS (tree stage)
     - run D
     - run E
   * - macros that are units of their own
     - 12 of 14
     - 14 of 14
   * - bank 0's flow macros, mean against a target of 467.7 ps
     - 510.8 and 515.0 ps
     - 475.2 and 477.0 ps
   * - macros within 10 ps of the target
     - 9 of 14 (bank 0's and bank 2's flow macros and bank 3's slot macro outside)
     - 13 of 14 (bank 3's slot macro at -12.2 ps)
   * - ``clk`` units after balancing
     - 179 units, 455.5 to 504.7 ps, 84 moved, 88 delay buffers
     - 190 units, 455.5 to 504.0 ps, 94 moved, 89 delay buffers
   * - ``clk`` insertion, SS / FF
     - 557.6 / 372.1 ps (bank 0's ``u_flow_high``)
     - 552.5 / 355.6 ps (bank 1's ``ctx_data[48]``)
   * - ``ring_clk`` units after balancing
     - 13 units, 273.2 to 298.8 ps
     - 12 units, 268.2 to 289.5 ps
   * - ``ring_clk`` insertion, SS / FF
     - 452.1 / 276.7 ps
     - 452.2 / 293.4 ps
   * - own sinks' mean against the partitions' (``clk``)
     - 37.7 ps before
     - 38.3 ps before
   * - clock sinks above 45 ps
     - 24 of 9,833, worst 64.9 ps at bank 0's ``drain_base[2]`` (the same 24 after the clock stage)
     - 34 of 9,833, worst 230.7 ps at ``ring_out[20]``
   * - hold endpoints before repair, setup after the clock stage
     - 3,383, -118.5 / -478.6 ps
     - not run

The move of the ring clock's flops made things worse. The nearest leaf below their nets was a wire
buffer from the tree builder's repair (``wire31725`` and ``wire31728``), and ``ring_out[20]`` now
sees 230.7 ps of clock transition and sets the ring clock's insertion at FF (293.4 ps against
276.7 ps). A flop should move only onto a leaf buffer of the tree (``clkbuf_leaf_*``), or the move
should be limited to the core clock.

To see the check fail on purpose as well, the tree stage was run a second time from a scratch copy
of the flow in which each macro's target was forced 40 ps later. It ended with exit code 1 and
named all 14 macros (``macro_units 14 of 14 macros, worst 52.2 ps from the target``), with the
same unit means as run E.

What was not run
~~~~~~~~~~~~~~~~

The clock stage, global route, the hold and setup figures after the clock stage and the sink
count after the clock stage were not run on this plan, because the tree stage failed. The clock
limit of 45 ps is still not applied to the clock pins in any session. The partition was rebuilt by
the same make run (``rss_port`` tree stage) and its ``6_0_tree.odb`` stayed identical to byte.
Still open:

- bank 3's slot macro 12.2 ps early, which the stage now refuses;
- the ring clock flops' move onto wire buffers;
- a working way to hold the clock pins to 45 ps in the timing sessions.

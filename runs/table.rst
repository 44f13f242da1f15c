Runs
====

One row for each run that reached a stage worth keeping. Slack is at the SS corner in ``func``
with the long-life derates and 30 ps setup uncertainty, with ideal clocks before the clock
tree, and ``scan_en`` held at 0 as sign-off times functional mode. Figures through the SRAMs rest
on their typical-only views and are estimates. Hold is at FF where the row says so.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis, RTL of 512e89e
     - rss_port
     - synthesis
     -
     -
     -
     -
     -
     - 2,547
     - First synthesis
   * - first placement, top RTL before 2f3a46a (never committed)
     - rss_top
     - placement
     - -328.7
     - -263,799
     - not run
     -
     -
     - 6,202
     - Compare stage of the banks
   * - second placement, RTL of 2f3a46a
     - rss_top
     - global route
     - +60.6
     - 0
     - not run
     - 0
     - not run
     - 7,288
     - Compare stage of the banks
   * - placement, flow of eeb248b
     - rss_port
     - placement
     - +71.1
     - 0
     - not run
     -
     - not run
     - 2,990
     - Placement of both levels
   * - placement, clean clone of 3717bcd
     - rss_top
     - global route
     - +78.1
     - 0
     - not run
     - 0
     - not run
     - 7,337
     - Placement of both levels
   * - back end, scripts of this record's commit
     - rss_port
     - GDS
     - +27.5
     - 0
     - +5.5 (FF)
     - 0
     - 0 (router)
     - see record
     - Back end of the partition
   * - whole sign-off, b5893f4
     - rss_port
     - sign-off PASS
     - +33.7
     - 0
     - +4.6
     - 0
     - 0
     - 3,461
     - Own checks; runs/signoff.csv
   * - first top back end, scripts of the top back-end record's commit
     - rss_top
     - GDS, sign-off run
     - -31.2
     - -1,309
     - -3.0 (FF)
     - 0
     - 73 (router)
     - see record
     - Back end of the top
   * - second top pass, scripts of 3df37ae
     - rss_top
     - GDS, sign-off run
     - -36.6
     - -382
     - -19.0 (FF)
     - 0
     - 0 (router), drc clean
     - 9,691
     - Second pass of the top
   * - make signoff from a clean checkout of 7d3361a
     - rss_port
     - sign-off PASS
     - +33.7
     - 0
     - +4.6
     - 0
     - 0
     - 3,461
     - Clean rebuild
   * - make signoff from a clean checkout of 7d3361a
     - rss_top
     - GDS, sign-off run
     - -36.6
     - -382
     - -19.0 (FF)
     - 0
     - 0 (router)
     - 9,691
     - Clean rebuild
   * - third top pass, scripts of ead4f17, without the repair stage
     - rss_top
     - routed, final timing, sign-off run
     - -44.6
     - -850
     - -24.8 (FF)
     - 0
     - 0 (router), 46 drc markers
     - 10,086
     - Third pass of the top
   * - tree stage with the pin's repair buffers taken out, scratch checkout
     - rss_top
     - tree stage
     -
     -
     -
     -
     -
     -
     - Third pass of the top
   * - whole sign-off of rss_port with --record, power over the workload's window
     - rss_port
     - sign-off PASS
     - +33.7
     - 0
     - +4.6
     - 0
     - 0
     - 3,461
     - Verification: coverage, mutants and the workload
   * - repair stage rerouting the changed nets only, top, second pass's routed database (not in the flow)
     - rss_top
     - repair; detailed route stopped (DRT-1231)
     - -26.7 (estimate)
     - -28
     - +5.1 (FF, estimate)
     - 0
     - 769 after two iterations
     -
     - Repair stage with a route of the changed nets only
   * - rebuild of rss_port on a new machine, flow of 34a38b3, whole sign-off
     - rss_port
     - sign-off PASS
     - +33.7
     - 0
     - +4.6
     - 0
     - 0
     - 3,461
     - Fourth pass of the top
   * - fourth top pass, global route after its repair, flow of 34a38b3
     - rss_top
     - global route
     - -107.0 (estimate)
     - -3,337
     - +2.9 (FF, estimate)
     - 0
     -
     -
     - Fourth pass of the top
   * - fourth top pass, detailed route, extracted before repair, flow of 34a38b3
     - rss_top
     - detailed route
     - -88.2
     - -1,009
     - -2.4 (FF)
     - 0
     - 0 router violations
     -
     - Fourth pass of the top; Global-route parasitics against the extraction
   * - tree stage with macros 40 ps before the other units, scratch checkout of 34a38b3, to global route
     - rss_top
     - global route
     - -41.1 (estimate)
     - -436
     - -5.5 (FF, estimate)
     - 0
     -
     -
     - Fourth pass of the top
   * - release run of 667b1cd (fifth top pass), global route after its repair
     - rss_top
     - global route
     - -41.1 (estimate)
     - -436
     - -5.5 (FF, estimate)
     - 0
     -
     -
     - Release run of 667b1cd
   * - release run of 667b1cd (fifth top pass), detailed route, extracted before repair
     - rss_top
     - detailed route
     - -15.5
     - -37
     - -5.8 (FF)
     - 0
     - 0 router violations
     -
     - Release run of 667b1cd
   * - release run of 667b1cd (fifth top pass), after the repair stage, sign-off
     - rss_top
     - GDS, sign-off
     - -13.2
     - -19
     - -0.9 (FF)
     - 0
     - 0 router violations, drc and lvs pass
     - 9,333
     - Release run of 667b1cd
   * - release run of 667b1cd, sign-off
     - rss_port
     - GDS, sign-off
     - +33.7
     - 0
     - +4.6 (FF)
     - 0
     - 0 router violations, drc and lvs pass
     - 3,461
     - Release run of 667b1cd
   * - swap stage on the release run's repair-stage database (2b6debb), sign-off
     - rss_top
     - GDS, sign-off
     - +6.6 (registers; lock-up latches 0.0)
     - 0
     - +1.3 (FF)
     - 0
     - 0 router violations (no wire changed), drc and lvs pass
     - 9,333
     - Flavour ECO on the routed top
   * - sixth top pass (flow of f97b2ff), global route after its repair
     - rss_top
     - global route
     - -3.1 (estimate)
     - -12
     - +7.0 (FF, estimate)
     - 0
     -
     -
     - Sixth pass of the top
   * - sixth top pass, detailed route, extracted before the repair stage
     - rss_top
     - detailed route
     - -15.6
     - -16
     - -2.5 (FF)
     - 0
     - 0 router violations
     -
     - Sixth pass of the top
   * - sixth top pass, after the repair and swap stages (flow of 9e8831a), sign-off PASS (recorded)
     - rss_top
     - GDS, sign-off
     - +11.3 (registers; lock-up latches 0.0); flat -29.2
     - 0
     - +2.1 (FF); flat -1.1
     - 0
     - 0 router violations, drc and lvs pass
     - 9,178
     - Sixth pass of the top
   * - seventh top pass (flow of 9b06c86, clock plan), global route after its repair
     - rss_top
     - global route
     - -1.3 (estimate)
     - -3
     - +8.9 (FF, estimate)
     - 0
     -
     -
     - Seventh pass of the top
   * - seventh top pass (flow of 158dda4), detailed route, nothing to repair; sign-off FAIL on slack only
     - rss_top
     - GDS, sign-off
     - +6.1 (registers; lock-up latches 0.0); flat -33.2
     - 0
     - sign-off -4.9 (FF, ``scan_in[3]``); flat -11.7
     - 0
     - 0 router violations, drc and lvs pass
     - 9,077
     - Seventh pass of the top
   * - global route with the partition's derated views (flow of e887750), not routed further
     - rss_top
     - global route
     - -10.2 (estimate)
     - -34
     - +9.8 (FF, estimate)
     - 0
     -
     -
     - Seventh pass of the top
   * - clean ``make signoff`` of 8537fb9, partition
     - rss_port
     - GDS, views, sign-off PASS
     - +33.7; flat +33.7
     - 0
     - +4.6 (sign-off); flat +4.0
     - 0
     - 0 router violations, drc and lvs pass
     - 3,461
     - Eighth pass: clean make signoff
   * - clean ``make signoff`` of 8537fb9, top, global route after its repair
     - rss_top
     - global route
     - -10.2 (estimate)
     - -34
     - +9.8 (FF, estimate)
     - 0
     -
     -
     - Eighth pass: clean make signoff
   * - clean ``make signoff`` of 8537fb9, top, after the repair stage (534 hold buffers, changed nets routed clean)
     - rss_top
     - GDS, views, sign-off
     - +12.2 (registers; lock-up latches 0.0); flat 0.0
     - 0
     - +7.9 (sign-off, TT; +9.9 at FF); flat +4.0
     - 0
     - 0 router violations, drc and lvs pass
     - 9,177
     - Eighth pass: clean make signoff
   * - clean ``make signoff`` of 63d1946, both levels (final DEF of each level the same as that of 8537fb9), exit 0
     - rss_port, rss_top
     - GDS, views, sign-off
     - partition +33.7; top +12.2 (registers; lock-up latches 0.0); flat 0.0
     - 0
     - partition +4.6; top +7.9 (sign-off, TT; +9.9 at FF); flat +4.0
     - 0
     - 0 router violations, drc and lvs pass
     - 3,461 / 9,177
     - Clean make signoff of 63d1946
   * - build of 4413172 (mends of af1e106), partition
     - rss_port
     - GDS, views, sign-off (FAIL on ``goals`` and ``record``)
     - +41.6; flat +41.6
     - 0
     - +8.1 (sign-off, FF); flat +8.1
     - 0
     - 0 router violations, drc and lvs pass
     - 3,489
     - Build of the crossbar slots and the ring handshake's phase
   * - build of 4413172 (mends of af1e106), top, global route after its repair
     - rss_top
     - global route
     - -10.0 (estimate)
     - -14
     - +9.4 (FF, estimate)
     - 0
     -
     - 7,928 (placement)
     - Build of the crossbar slots and the ring handshake's phase
   * - build of 4413172, top, detailed route
     - rss_top
     - detailed route, not finished (stopped before it ended)
     -
     -
     -
     -
     - 24 to 29 violations from the 4th to the 29th iteration, mostly M5 spacing
     -
     - Build of the crossbar slots and the ring handshake's phase
   * - clean build of 20a1394, partition
     - rss_port
     - GDS, views, sign-off (PASS); trunk check missed (88.6%)
     - +34.9; flat +34.8
     - 0
     - +7.9 (sign-off, FF); flat +7.9
     - 0
     - 0 router violations, drc and lvs pass
     - 3,473
     - Clean build of 20a1394
   * - clean build of 20a1394, top, global route after its repair
     - rss_top
     - global route
     - -1.0 (estimate)
     - -2
     - +9.7 (FF, estimate)
     - 0
     -
     - 7,927 (placement)
     - Clean build of 20a1394
   * - clean build of 20a1394, top, detailed route and repair stage
     - rss_top
     - detailed route (0 violations); repair stage stopped on RSZ-0074
     -
     -
     -
     -
     - 0 router violations after the 6th iteration
     -
     - Clean build of 20a1394
   * - repair stage of 3870113 on the routed top of the build of 20a1394
     - rss_top
     - repair stage (0 violations after its route of the changed nets, 35.1 min)
     - 0.0 (estimate)
     - 0
     - +7.9 (FF, estimate)
     -
     - 0 router violations
     -
     - Clean build of a87e2a7
   * - clean build of a87e2a7, partition
     - rss_port
     - GDS, views, sign-off (PASS), every own check passes
     - +51.4; flat +51.4
     - 0
     - +5.6 (sign-off, FF); flat +5.6
     - 0
     - 0 router violations, drc and lvs pass
     - 3,441
     - Clean build of a87e2a7
   * - clean build of a87e2a7, top, global route after its repair
     - rss_top
     - global route
     - -25.3 (estimate)
     - -77
     - +4.7 (FF, estimate)
     - 0
     -
     - 8,814 (placement)
     - Clean build of a87e2a7
   * - clean build of a87e2a7, top, detailed route and repair stage
     - rss_top
     - detailed route (0 violations); the repair stage's routes of the changed nets left 18
       violations, and its route of every net was stopped unfinished, for time
     -
     -
     -
     -
     - 0 router violations after the 6th iteration of the detailed route
     -
     - Clean build of a87e2a7
   * - clean build of a87e2a7, top, repair stage of 5e7d806
     - rss_top
     - repair stage: four routes of the changed nets and a route of every net, 18 router
       violations left at the same places after each
     - -12.5 (extracted)
     - -22
     - +0.7 (FF, extracted)
     -
     - 18 router violations
     -
     - Clean build of a87e2a7
   * - clean build of a87e2a7, top, swap stage to sign-off at 5e7d806
     - rss_top
     - GDS, views, sign-off (FAIL on electrical alone: six pins of one gated clock net over
       90 ps; OPEN with its pending row); flat timing, flat clock and clock tree own checks miss
     - 0 (sign-off, a borrowing lock-up latch); flat -1.1
     - 0; flat -1.1
     - +0.7 (sign-off, FF); flat -1.9
     - 0
     - sign-off's routing check 0, drc and lvs pass; 18 by the router's count
     - 11,091
     - Clean build of a87e2a7
   * - partition of 7b7551b, clean clone, with the clock transition check
     - rss_port
     - GDS, views and own checks; clock transition misses with 15 clock pins over 45 ps at SS
       (worst 50.8 ps)
     - +51.4 (flat)
     - 0
     - +5.6 (flat, FF)
     - 0
     - 0 router violations
     - 3,441
     - Clock transition on every clock pin
   * - partition, tree stage of ee39ca4
     - rss_port
     - sign-off (SIGNOFF PASS, recording), every own check passes, worst clock pin 44.1 ps at SS
     - +51.4 (sign-off and flat)
     - 0
     - +5.8 (sign-off and flat, FF)
     - 0
     - 0 router violations; drc and lvs pass
     - 3,433
     - Clock transition on every clock pin
   * - clean build of ab4defb, partition (databases of b1a8044)
     - rss_port
     - GDS, views, sign-off (SIGNOFF PASS, recording), every own check passes, worst clock pin
       43.9 ps at SS
     - +50.3 (sign-off and flat)
     - 0
     - +5.5 (sign-off and flat, FF)
     - 0
     - 0 router violations; drc and lvs pass
     - 3,435
     - Clean build of ab4defb
   * - clean build of ab4defb, top, global route after its clock session and repair
     - rss_top
     - global route (25 clock nets split or gates resized in its clock session)
     - -7.1 (estimate)
     - -27
     - +8.1 (FF, estimate)
     - 0
     -
     -
     - Clean build of ab4defb
   * - clean build of ab4defb, top, repair stage of b1a8044 to its flat timing
     - rss_top
     - detailed route and repair stage (0 router violations each); flat timing passes, 11 clock
       pins over 45 ps (worst 56.3 ps at two ICGx2 outputs and three macro buffers)
     - 0 (after the swap stage, a borrowing lock-up latch)
     - 0
     - +0.3 (FF)
     - 0
     - 0 router violations
     -
     - Clean build of ab4defb
   * - clean build of ab4defb, top, repair stage to sign-off
     - rss_top
     - GDS, views, sign-off (SIGNOFF PASS, recording, after runs that failed levels alone and
       then record alone), every own check passes, worst clock pin 44.3 ps at SS
     - 0 (sign-off, a borrowing lock-up latch; +9.9 at the registers); flat 0.0
     - 0
     - +0.2 (sign-off and flat, FF)
     - 0
     - 0 router violations; sign-off's routing check 0, drc and lvs pass
     - 11,275
     - Clean build of ab4defb

# Kafue-RSS

Kafue-RSS is the receive flow-steering and reorder unit of a four-port 200GbE data processing
unit. Each port partition (`rss_port`, placed four times) parses the IPv4 or IPv6 TCP/UDP tuple of
every packet, computes its 32-bit Toeplitz hash with a programmable 40-byte key and looks up its
queue in a 512-entry indirection table. The top (`rss_top`) sends each descriptor to one of four
flow-tracker banks, which deliver packets in sequence order per flow, stage early ones within a
16-packet window and release them when the gap fills or on a timeout. It is implemented on ASAP7
for 1.0 GHz at SS (0.63 V, 100 C) with a long-life set-up: 26 SRAM macros, four partitions of
25,283 logic cells after routing (taps, fill and ties aside; build of ee39ca4) and a top of
44,797 synthesized cells, in a die of 405.888 x 202.944 um.

![rss_top after routing (build of a87e2a7, the top's repair stage on at 5e7d806)](runs/rss_top_5e7d806_final.png)

**The partition reads SIGNOFF PASS at ee39ca4 with every own check passing, the clock
transition on every clock pin included; the tree stage of c00f85d gives it a byte-identical
database, so those figures hold at c00f85d. The top is not signed off: in the build of 5e7d806, on
the partition of a87e2a7, it reads SIGNOFF FAIL on one check, electrical (six pins of one gated
clock net over the 90 ps transition limit), with the 28 others passing, and SIGNOFF OPEN with
that miss in `signoff/pending`; three of its own checks miss by a few picoseconds. The top has
not been built past its tree stage on the partition of ee39ca4.**

Release 1.0 is commit 667b1cd (`doc/release.rst`), and 63d1946 was signed off at both levels
(`runs/clean_signoff_63d1946.rst`). Since then the crossbar's head-of-line blocking, which held
the ports below 200 Gb/s after back-pressure when their descriptors named one bank in long runs,
was mended twice. af1e106 gave each partition a landing slot per bank at the top, and a ring
node's short core reset no longer lets an old acknowledge answer the host's next word. Runs of 16
frames of one bank still held the ports in step, so 2a25097 and a87e2a7 split each partition's
descriptor FIFO into four queues, one for each bank, that send a descriptor only with a credit
of its bank's landing entries at the top.

The partition was built alone in a clean clone from an empty build folder at 7b7551b, and its
tree stage and every stage after it ran again with the tree stage of ee39ca4 (the make file's
content hashes showed the earlier stages' inputs unchanged), with its own checks and a
recording sign-off run (`runs/clock_transition.rst`). The top's figures are
from `make signoff`'s steps in a clean clone from an empty build folder at a87e2a7, with the
top's repair stage and all after it run again at 5e7d806 and both sign-off runs recording
(`runs/clean_signoff_a87e2a7.rst`):

- `rss_port` at ee39ca4: SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels,
  faults and record not applicable) on the frozen outline (7,842.9 um2 against the locked
  7,843). Setup +51.4 ps, hold +5.8 ps. Every own check passes, the clock transition with
  44.1 ps at SS on the worst of 3,321 clock pins and the clock trunk's share with 91.0%.
- `rss_top` at 5e7d806: SIGNOFF FAIL, 28 checks passed and electrical failed (frozen,
  antenna, rebuilt, faults and record not applicable). Setup 0 ps at SS (a borrowing lock-up latch), hold
  +0.7 ps at FF, IR drop 1.19% / 0.89%, routing 0 violations, drc and lvs pass. The six pins
  over the transition limit, 98.3 ps at SS and 101.4 ps at FF against 90 ps, are inputs of
  level-4 buffers on the root net of the gated clock of one landing entry of the crossbar, and
  have a row in `signoff/pending`; with it the command read SIGNOFF OPEN (29 passed, electrical
  open). Own checks: trunk share
  93.0%, SLVT 0.5%, floorplan and reset checks pass; flat timing misses by -1.1 ps setup and
  -1.9 ps hold, and clk insertion reads 593.9 ps against 590 ps (rows in `signoff/pending`);
  the scan shift passes (8 chains of 535 to 3,239 flops), and `make pending-check` reads OPEN.
- The top's repair stage left 18 violations by the router's own count after four routes of the
  changed nets and a route of every net, at the same places each time; the sign-off command's
  routing check reads 0 on the same database.

No ECO script or metal-change patch outside the flow exists. The repair and swap stages are
stages of `make` and run on every new layout.

## Targets

Figures are from the runs named, on the commits the runs table gives. Timing through the SRAMs
rests on typical-only views with a 10% derate and is an estimate.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS with the long-life derates | setup +51.4 ps, hold +5.8 ps (sign-off, extracted); flat +51.4 / +5.8 ps | sign-off and flat timing of rss_port, build of ee39ca4 (`runs/clock_transition.rst`) |
| core clock, top | 1.0 GHz at SS | sign-off, extracted, partitions by their views: setup 0 ps at SS (a borrowing lock-up latch; output ports +11.8 ps), hold +0.7 ps at FF; flat with the partitions' parasitics: setup -1.1 ps at SS, hold -1.9 ps at FF (open) | sign-off and flat timing of rss_top, build of a87e2a7, the top from its repair stage at 5e7d806 (`runs/clean_signoff_a87e2a7.rst`) |
| latency, last tuple beat to descriptor | at most 18 cycles | 16 cycles; 15 for each of 64 frames sent alone after the sustained traffic | bench `latency`, bench `workload` |
| minimum frames on every port | at least 200 Gb/s | 200 Gb/s on every port with 16 frames of one bank in a row on every port in step and one port late: held from reset with no refusal (port 3 241 cycles late), and the backlog gone 1,522 cycles after a refusal of 1,200 cycles; with four frames of one bank in a row, gone 1,088 cycles after a refusal of 1,000 cycles and held with a port 700 cycles late; 336 Gb/s on the slowest port offered back to back (332.6 Gb/s in the `workload` run's order); 64 of 64 flows in order | bench `skewed_spray`, bench `workload` (top's sign-off run, build of a87e2a7, the top from its repair stage at 5e7d806 (`runs/clean_signoff_a87e2a7.rst`)) |
| partition size | about 22,000 cells | 18,702 synthesized | sign-off of rss_port |
| top size | about 38,000 own cells (corrected from the first estimate of 17,000) | 44,797 synthesized (41,648 without buffers and ties; the crossbar's landing entries and credits added about 4,500); sign-off counts 41,630 buffers and ties aside | sign-off of rss_top |
| partition starting utilization | 52% | 54.6% in the frozen 84.24 um core (52.0% before the per-bank queues) | placement, builds of a87e2a7 and ee39ca4 (`runs/clean_signoff_a87e2a7.rst`) |
| outline | 2:1, partitions in a row on the south edge | 405.888 x 202.944 um (82,372.5 um2, goal at most 82,373), partitions 88.56 x 88.56 um (7,842.9 um2, goal at most 7,843) | floorplan check and die-area goals, build of a87e2a7 (`runs/clean_signoff_a87e2a7.rst`) |
| SLVT share | at most 25% per level | 0.4% partition (91 of 25,283 cells, build of ee39ca4); 0.5% top (354 of 71,338) | level figures, partition build of ee39ca4, top build of a87e2a7 from its repair stage at 5e7d806 (`runs/clean_signoff_a87e2a7.rst`) |
| clock insertion and skew | 350 / 80 ps in a partition, 590 / 100 ps across the block | partition 262.9 / 41.2 ps at SS (build of ee39ca4); block `clk` 593.9 / 67.3 ps at SS, flat, on the partition of a87e2a7 (open, 3.9 ps over) | clock check and flat timing, partition build of ee39ca4 (`runs/clock_transition.rst`), top build of a87e2a7 from its repair stage at 5e7d806 (`runs/clean_signoff_a87e2a7.rst`) |
| port skew at the port registers | sign-off's bar (50 ps) | partition 23.6 ps at SS, 0 of 501 over (build of ee39ca4); top 20.8 ps at SS, 0 of 287 over | sign-off, partition build of ee39ca4, top build of a87e2a7 from its repair stage at 5e7d806 (`runs/clean_signoff_a87e2a7.rst`) |
| clock transition | 45 ps on every clock pin | partition 44.1 ps at SS, 0 of 3,321 clock pins over, both modes at SS and FF (build of ee39ca4; 50.8 ps on 15 pins before, build of 7b7551b); top not run by the own check (its sign-off read 98.3 ps at SS on six clock pins in the build of 5e7d806, open) | the own clock transition check, partition builds of 7b7551b and ee39ca4 (`runs/clock_transition.rst`); sign-off's electrical check of the top, build of 5e7d806 |
| data transition | 90 ps | partition 71.15 ps at SS, 0 pins over (build of ee39ca4); top 98.3 ps at SS and 101.4 ps at FF, 6 pins over, all on the root net of one gated landing clock (open) | sign-off, partition build of ee39ca4, top build of a87e2a7 from its repair stage at 5e7d806 (`runs/clean_signoff_a87e2a7.rst`) |
| clock trunk on M5-M6 / M6-M7 | at least 90% of length | partition 91.0% of 1,978.5 um (build of ee39ca4); top 93.0% of 23,444.0 um on M6 and M7 | trunk check, partition build of ee39ca4, top build of a87e2a7 from its repair stage at 5e7d806 (`runs/clean_signoff_a87e2a7.rst`) |
| static IR drop | 1.5% per level | partition 0.45% VDD, 0.69% VSS (build of ee39ca4); top 1.19% VDD, 0.89% VSS | sign-off's ir check, partition build of ee39ca4, top build of a87e2a7 from its repair stage at 5e7d806 (`runs/clean_signoff_a87e2a7.rst`) |
| routing | no violation | partition 0, drc and lvs pass (build of ee39ca4); top: sign-off's routing check 0, drc (173 of 861 windows) and lvs pass; the router's own count after the top's repair stage 18 (open) | route summaries and sign-off, build of a87e2a7, the top from its repair stage at 5e7d806 (`runs/clean_signoff_a87e2a7.rst`) |
| sign-off | SIGNOFF PASS at both levels | rss_port SIGNOFF PASS (28 passed, 6 not applicable in its recording run, build of ee39ca4); rss_top SIGNOFF FAIL on electrical alone (28 passed, 5 not applicable in its recording run); SIGNOFF OPEN with that row in `signoff/pending` (29 passed, the recorded figures matched) | sign-off, build of a87e2a7, the top from its repair stage at 5e7d806 (`runs/clean_signoff_a87e2a7.rst`) |

Sizes in the requirements are estimates. The locked `cells` value of each level is the bound for
sign-off's size check and stands at twice the estimate on purpose, because synthesis settings
alone move cell counts by half, so the table keeps the estimates against the measured counts.
The outline is locked too, as a goal on the die area of each level (at most 82,373 um2 for the
top and 7,843 um2 for the partition).

## What is closed and what is open

Closed: the interface and specification, the reference model and its generated cases, the two
Murphi models, the RTL of both levels, the self-checking bench (twelve runs, among them the
replaced-flow outcome of review items M1 and M2, a core reset just before a ring word comes
back, which must not run the access again, a context-retry merge case, a workload run that
checks its own throughput, order and latency figures, and `skewed_spray`, which checks the rate
under runs of 16 and of four frames of one bank on every port in step), coverage (100% of lines
and 99.5% of branches in the partition, 99.8% and 99.6% at the top), mutants (28 of 30 and 18 of
20 control mutants in the partition, 27 of 30 and 18 of 20 at the top, each survivor read in
`runs/verification.rst`), the constraints of both levels and modes, the design reviews of the
mends (`doc/design_review.rst`, X1 to X8 and Q1 to Q10), the partition's layout and sign-off
at ee39ca4 with every clock pin within 45 ps, and the top's layout to GDS and views with every
sign-off check but electrical passing (build of 5e7d806). `make ci` passes on a clean clone of
2adf055 (586 s).

Open:

- The top has not been built at ee39ca4 or later, past its tree stage. Its figures come from
  the build of 5e7d806 on the partition of a87e2a7, before the tree stage held clock nets to
  40 ps in the estimate and before the partition's clock came 4.4 ps earlier at SS. Its clock
  transition check (`clock-transition-rss_top`) has therefore not run. Its tree stage at
  3c324a4, run on the new partition as a test of the stage, left 3 clock nets over 45 ps in
  the estimate (worst 50.5 ps, where halving the net took nothing off) and no sink over 45 ps
  (`runs/clock_transition.rst`).
- The top is not signed off. In the build of 5e7d806 the sign-off command fails its electrical
  check alone: six inputs of level-4 buffers on the root net of the gated clock
  `u_xbar.g_landing[0].g_entry[1].head_clock` read 93.1 to 101.4 ps at FF against 90 ps. The
  net's wire sets them, since its root buffer at SLVT lowered them by under 1 ps (a scratch
  run). Since 3c324a4 the tree stage gives that root a second buffer for half of its loads,
  which took their estimate from 49.3 to 32.1 ps at the tree stage; the routed figure waits for
  a build of the top.
- Three own checks of the top miss in the same build: flat timing reads setup -1.1 ps at SS
  (a partition's output to `scan_out[0]`) and hold -1.9 ps at FF (`rx0_tdata[4]` into
  partition 0), where the sign-off command, timing the partitions by their views, reads
  +11.8 ps on that output and +0.7 ps for hold; and `clk` insertion reads 593.9 ps at SS against 590 ps, in the flat and the top's
  own clock report. Global route had read 591.2 ps for the top's own tree. In a scratch run on
  the swapped database, outside the flow, the four buffers of the `clk` trunk that every sink
  shares (`clkbuf_trunk_clk_root` and `_run1` to `_run3`, BUFx24 at LVT) were put at SLVT: a
  register's clock arrived 18.9 ps earlier at SS and hold at FF rose from -0.1 to +0.9 ps, in the
  stage's own timing with the partitions' views. No stage makes that swap yet, and it was not
  timed flat.
- The top's repair stage (`make eco`) left 18 violations by the router's count, at the same
  places and on the same nets after each of its four routes of the changed nets and after its
  route of every net (188 minutes in all), while the sign-off command's routing check reads 0 on
  the same database. Ten lie against supply straps or their via stacks (overlaps of 3 to 4 nm),
  two are shorts between signal nets on M2. Their cause is not settled. Its third and fourth
  routes cleared the same 11 nets and repeated each other exactly.
- Global route at the top read setup -25.3 ps after its repair, outside the project's rule of
  10 ps for starting a detailed route. The worst paths end in bank 1's context stage with 84 ps
  of the tree's skew against them; the repair and swap stages brought setup to 0 ps.
- At `HASH_WIDTH` 96 a port takes at most 224 Gb/s, so a refusal of 1,200 cycles cannot be
  recovered within the bench's 3,000 cycles at that width, whatever the crossbar (measured on a
  scratch copy, `runs/clean_signoff_a87e2a7.rst`). The block is built at 144.
- The top's tree stage takes 23 to 45 minutes, most of it in the macro trim, which times the whole
  top once for each pair of buffer sizes it tries.
- The stitch stage's scan-return repeaters are removed by the setup repairs at the clock stage
  and at global route. Marking them do-not-touch kept `global_connect` from their supply pins,
  so it was taken out. The repair stage mends the paths after routing.
- The repair stage routes only the nets it changes. The router read a routed level back with
  spacing violations at the tapered ends of the clock tree's rule nets, so those nets route
  without their rule and get it back.
- Review items M1 and M2: the outcome is the specified one and the bench checks it, but a
  two-way table cannot tell a replaced flow from a new one.

`signoff/pending` lists every known miss with its figure, and `make pending-check` holds the
own checks' verdicts to it.

RTL freeze: the RTL was frozen at 10fc27e and changed since only at af1e106 and at 2a25097 and
a87e2a7, for the crossbar and ring node mends above. A later change needs a reason from a
report, a review or a failing test.

## Known issues

- The sign-off command's electrical check holds every pin to the 90 ps data limit, and its
  clocks check reads the 45 ps clock limit at the clock sinks at TT only. A clock buffer or
  clock gate over 45 ps, or any clock pin over it at SS or FF, therefore passes sign-off. The
  own check `clock-transition-LEVEL` (`make flat-timing`) stands in: it traces every clock
  network through buffers, inverters and clock gates and holds each pin to 45 ps in both modes
  at SS and FF on the extraction.
- `rss_port:electrical:slew/func/SS` and `rss_port:electrical:slew/shift/SS` against the SDC's
  45 ps clock limit: 15 clock pins over, up to 50.8 ps, in the partition of a87e2a7 (and of
  7b7551b). None is over in the build of ee39ca4, whose worst clock pin reads 44.1 ps at SS.
- `rss_top:electrical:slew/func/SS`, `slew/shift/SS`, `slew/func/FF` and `slew/shift/FF` against
  the 45 ps clock limit: in the build of 5e7d806 six clock pins on the root net of the gated
  clock `u_xbar.g_landing[0].g_entry[1].head_clock` read 98.3 ps at SS and 101.4 ps at FF, and
  other clock pins of that top were not measured against 45 ps. Sign-off shows those six
  against 90 ps, which is their row in `signoff/pending`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Yosys
(with `read_slang`), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python
module, Python 3 with pytest, and rumur for `make model`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`, and nothing of it is copied into the repository.

## Test command

    make ci

This runs the reference model's self-tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the flow of `rss_port` through placement with its floorplan and placement checks,
`signoff run --early` at both levels, the four-state reset check, and the swap stage's twin test. `.ci/run` installs what it
needs and calls it.

## Building

    make place LEVEL=rss_port     # synthesis, floorplan, power grid, scan swap, placement
    make groute LEVEL=rss_top     # the top, with an abstract of the placed partition
    make backend LEVEL=rss_port   # scan chains, clock tree, routing, final timing, GDS, views
    make backend LEVEL=rss_top    # the same for the top, on the partition's routed views
    make route-global LEVEL=rss_top  # up to global route and its repair, where a pass is judged
    make eco LEVEL=rss_top        # repair on the routed level's extraction and a new route
    make swap LEVEL=rss_top       # flavour swaps on the routed level, no wire changed
    make own-checks LEVEL=rss_top # the project's own checks of a routed level
    make pending-check            # their verdicts against signoff/pending
    make signoff                  # both levels to GDS and views, the own checks and the sign-off command
    make model                    # Murphi models

Each stage writes a checkpoint under `build/LEVEL/` and runs again only when the content of its
inputs changes.

## Hand-off views

`make views LEVEL=...`, `make backend` and `make signoff` write each level's views to
`build/LEVEL/views/`: the GDS (the top's with the partitions merged in), the LEF abstract, the
gate netlist, the SPEF (the kit has one extraction rule set, so one SPEF serves every corner),
the SDC of `func` and `shift`, and Liberty models at SS, TT and FF. The models carry the long-life
derates, timed on the routed level with and without them (the partition's from e887750, the
top's from 97e5d23, compared with the routed level only on the sixth pass's top, where they
match it within 5.8 ps, `runs/handoff_views.rst`; the build of 5e7d806 wrote and checked the
top's views but did not compare them). `flow/longlife.tcl` writes the
long-life set-up from the installed kit on its own (`tclsh flow/longlife.tcl FOLDER`). The
integration notes (`doc/integration.rst`) give their use.

## Documents

The specification, interface, bank pipeline, design review, integration notes and the release
note of 1.0 are in `doc/`.
`runs/` holds the runs table, a record of each run that decided something, and the layout
pictures.

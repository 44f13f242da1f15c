# Kafue-RSS

Kafue-RSS is the receive flow-steering and reorder unit of a four-port 200GbE data processing
unit. Each port partition (`rss_port`, placed four times) parses the IPv4 or IPv6 TCP/UDP tuple of
every packet, computes its 32-bit Toeplitz hash with a programmable 40-byte key and looks up its
queue in a 512-entry indirection table. The top (`rss_top`) sends each descriptor to one of four
flow-tracker banks, which deliver packets in sequence order per flow, stage early ones within a
16-packet window and release them when the gap fills or on a timeout. It is implemented on ASAP7
for 1.0 GHz at SS (0.63 V, 100 C) with a long-life set-up: 26 SRAM macros, four partitions of
25,292 logic cells after routing (taps, fill and ties aside; build of ab4defb) and a top of
44,797 synthesized cells, in a die of 405.888 x 202.944 um.

![rss_top after routing (build of ab4defb)](runs/rss_top_ab4defb_final.png)

**Both levels read SIGNOFF PASS in the build of ab4defb, with every own check passing: every
clock pin within 45 ps at SS and FF, flat setup and hold met across the partition boundary, and
`clk` insertion 548.1 ps at SS against 590 ps. The detailed routes and the top's repair stage
end with 0 violations by the router's count.**

Release 1.0 is commit 667b1cd (`doc/release.rst`), and 63d1946 was signed off at both levels
(`runs/clean_signoff_63d1946.rst`). Since then the crossbar's head-of-line blocking, which held
the ports below 200 Gb/s after back-pressure when their descriptors named one bank in long runs,
was mended twice. af1e106 gave each partition a landing slot per bank at the top, and a ring
node's short core reset no longer lets an old acknowledge answer the host's next word. Runs of 16
frames of one bank still held the ports in step, so 2a25097 and a87e2a7 split each partition's
descriptor FIFO into four queues, one for each bank, that send a descriptor only with a credit
of its bank's landing entries at the top.

Both levels were built with `make`'s stages at ab4defb, the partition's sign-off and own checks
in a second clone that built it from an empty build folder and matched the first byte for byte,
and the top's in the first (`runs/clean_signoff_ab4defb.rst`):

- `rss_port`: SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and
  record not applicable, the last because the run recorded its figures) on the frozen outline
  (7,842.9 um2 against the locked 7,843). Setup +50.3 ps, hold +5.5 ps. Every own check passes,
  the clock transition with 43.9 ps at SS on the worst clock pin and the clock trunk's share
  with 91.7%. Run again in the first clone, on its own copy of the same databases, it read
  SIGNOFF PASS with 29 checks passed and its figures matched.
- `rss_top`: SIGNOFF PASS in a recording run (29 checks passed; frozen, antenna, rebuilt, faults
  and record not applicable, the last because the run wrote its figures), with the partition's
  own run in the same clone. Two runs before it had failed levels alone (the partition's run
  was in the other clone) and then record alone (the first had recorded the top's power,
  102.8 mW, without the partitions'; 190.6 mW with them). Setup 0 ps at SS (a borrowing lock-up
  latch; +9.9 ps at the registers, output ports +23.8 ps), hold +0.2 ps at FF, IR drop
  1.26% / 0.89%, routing 0 violations, drc and lvs pass. Every own check passes: flat setup
  0.0 ps and hold +0.2 ps, `clk` insertion and skew 548.1 / 67.6 ps, clock transition 44.3 ps
  at SS on the worst of 31,077 clock pins, trunk share 92.1%, SLVT 0.6%, and the scan shift
  through 8 chains of 535 to 3,239 flops.
- Every detailed route of both levels, the top's repair stage included, ended with 0
  violations by the router's count.

No ECO script or metal-change patch outside the flow exists. The repair and swap stages are
stages of `make` and run on every new layout.

## Targets

Figures are from the runs named, on the commits the runs table gives. Timing through the SRAMs
rests on typical-only views with a 10% derate and is an estimate.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS with the long-life derates | setup +50.3 ps, hold +5.5 ps (sign-off, extracted); flat +50.3 / +5.5 ps | sign-off and flat timing of rss_port, build of ab4defb (`runs/clean_signoff_ab4defb.rst`) |
| core clock, top | 1.0 GHz at SS | sign-off, extracted, partitions by their views: setup 0 ps at SS (a borrowing lock-up latch; +9.9 ps at the registers, output ports +23.8 ps), hold +0.2 ps at FF; flat with the partitions' parasitics: setup 0.0 ps at SS, hold +0.2 ps at FF | sign-off and flat timing of rss_top, build of ab4defb (`runs/clean_signoff_ab4defb.rst`) |
| latency, last tuple beat to descriptor | at most 18 cycles | 16 cycles; 15 for each of 64 frames sent alone after the sustained traffic | bench `latency`, bench `workload` |
| minimum frames on every port | at least 200 Gb/s | 200 Gb/s on every port with 16 frames of one bank in a row on every port in step and one port late: held from reset with no refusal (port 3 241 cycles late), and the backlog gone 1,522 cycles after a refusal of 1,200 cycles; with four frames of one bank in a row, gone 1,088 cycles after a refusal of 1,000 cycles and held with a port 700 cycles late; 336 Gb/s on the slowest port offered back to back (332.6 Gb/s in the `workload` run's order); 64 of 64 flows in order | bench `skewed_spray`, bench `workload` (top's sign-off run, build of ab4defb (`runs/clean_signoff_ab4defb.rst`)) |
| partition size | about 22,000 cells | 18,699 synthesized (sign-off's count) | sign-off of rss_port, build of ab4defb (`runs/clean_signoff_ab4defb.rst`) |
| top size | about 38,000 own cells (corrected from the first estimate of 17,000) | 44,779 synthesized (sign-off's count; the crossbar's landing entries and credits added about 4,500); sign-off counts 41,630 buffers and ties aside | sign-off of rss_top, build of ab4defb (`runs/clean_signoff_ab4defb.rst`) |
| partition starting utilization | 52% | 54.6% in the frozen 84.24 um core (52.0% before the per-bank queues) | placement, builds of a87e2a7 and ab4defb |
| outline | 2:1, partitions in a row on the south edge | 405.888 x 202.944 um (82,372.5 um2, goal at most 82,373), partitions 88.56 x 88.56 um (7,842.9 um2, goal at most 7,843) | floorplan check and die-area goals, build of ab4defb (`runs/clean_signoff_ab4defb.rst`) |
| SLVT share | at most 25% per level | 0.4% partition (91 of 25,292 cells); 0.6% top (424 of 72,815) | level figures, build of ab4defb (`runs/clean_signoff_ab4defb.rst`) |
| clock insertion and skew | 350 / 80 ps in a partition, 590 / 100 ps across the block | partition 262.2 / 41.4 ps at SS; block `clk` 548.1 / 67.6 ps at SS, flat | clock check and flat timing, build of ab4defb (`runs/clean_signoff_ab4defb.rst`) |
| port skew at the port registers | sign-off's bar (50 ps) | partition 23.8 ps at SS, 0 of 501 over; top 26.1 ps at SS, 0 of 287 over | sign-off, build of ab4defb (`runs/clean_signoff_ab4defb.rst`) |
| clock transition | 45 ps on every clock pin | partition 43.9 ps, top 44.3 ps (`clkbuf_macro_g_bank__1___u_bank_u_flow_low_u_macro/Y`), worst pin of either mode at SS and FF, 0 over (31,077 clock pins at the top); 50.8 ps on 15 partition pins in the build of 7b7551b, 98.3 ps on six top pins in the build of 5e7d806 | the own clock transition check, build of ab4defb (`runs/clean_signoff_ab4defb.rst`) |
| data transition | 90 ps | partition 69.6 ps at SS, top 80.6 ps at SS, 0 pins over | sign-off, build of ab4defb (`runs/clean_signoff_ab4defb.rst`) |
| clock trunk on M5-M6 / M6-M7 | at least 90% of length | partition 91.7% of 1,983.6 um; top 92.1% of 24,425.4 um on M6 and M7 | trunk check, build of ab4defb (`runs/clean_signoff_ab4defb.rst`) |
| static IR drop | 1.5% per level | partition 0.45% VDD, 0.69% VSS; top 1.26% VDD, 0.89% VSS | sign-off's ir check, build of ab4defb (`runs/clean_signoff_ab4defb.rst`) |
| routing | no violation | 0 by the router's count after each level's detailed route and the top's repair stage; sign-off's routing check 0, drc and lvs pass at both levels | route summaries and sign-off, build of ab4defb (`runs/clean_signoff_ab4defb.rst`) |
| sign-off | SIGNOFF PASS at both levels | rss_port SIGNOFF PASS (28 passed in its recording run, 29 with its figures matched); rss_top SIGNOFF PASS (29 passed in its recording run) | sign-off, build of ab4defb (`runs/clean_signoff_ab4defb.rst`) |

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
and 99.5% of branches in the partition, 99.8% and 99.6% at the top), mutants (each survivor read
in `runs/verification.rst`), the constraints of both levels and modes, the design reviews of the
mends (`doc/design_review.rst`, X1 to X8 and Q1 to Q10), and the layout, own checks and sign-off
of both levels in the build of ab4defb. `make signoff` of 0ad11e6 on that build's databases,
with no stage to rebuild, read SIGNOFF PASS at both levels and own checks PASS in 4,763 s. `make
ci` passes on a clean clone of 0ad11e6 (938 s, beside that run).

Open:

- The top's hold at FF is +0.2 ps after the swap stage, in the flat timing and in sign-off's
  timing by the partitions' views alike, and its setup at SS rests on a borrowing lock-up latch
  (+9.9 ps at the registers). The repair stage repairs hold with 10 ps in hand, but its route of
  the changed nets takes setup to -22.8 ps and hold to -3.8 ps on the new extraction, which the
  swap stage then brings back to zero, not to its own targets of 5 and 2 ps.
- The tree stage's split of some gated roots at the top reads the same worst load before and
  after (50.4 ps on `u_xbar.g_landing[1].g_entry[3].head_clock`) and is undone, while the same
  split made alone in a scratch session on its database reads 32.1 ps. The cause has not been
  found. Global route's clock session splits those nets, so the routed level is not affected.
- The 18 router violations that the repair stage of 5e7d806 left at the top, at the same places
  after each of its routes, did not appear in this build, whose repair stage routed its 1,177
  changed nets clean. Their cause was not settled, and that database is gone.
- At `HASH_WIDTH` 96 a port takes at most 224 Gb/s, so a refusal of 1,200 cycles cannot be
  recovered within the bench's 3,000 cycles at that width, whatever the crossbar (measured on a
  scratch copy, `runs/clean_signoff_a87e2a7.rst`). The block is built at 144.
- The top's tree stage takes about 18 minutes, most of it in the macro trim, which times the
  whole top once for each pair of buffer sizes it tries.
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
  at SS and FF on the extraction. It passes at both levels in the build of ab4defb. The
  partition of a87e2a7 had 15 clock pins over 45 ps (up to 50.8 ps) and the top of 5e7d806 six
  at 98.3 ps, and sign-off passed the partition's and flagged the top's against 90 ps only.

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
derates, timed on the routed level with and without them. `make views-compare` compared the
top's with its routed level in the build of ab4defb, where they match it within 5.2 ps at every
corner (`doc/integration.rst`, Timing models against the routed block); the partition's were last
compared in the build of a87e2a7, within 0.6 ps. `flow/longlife.tcl` writes the
long-life set-up from the installed kit on its own (`tclsh flow/longlife.tcl FOLDER`). The
integration notes (`doc/integration.rst`) give their use.

## Documents

The specification, interface, bank pipeline, design review, integration notes and the release
note of 1.0 are in `doc/`.
`runs/` holds the runs table, a record of each run that decided something, and the layout
pictures.

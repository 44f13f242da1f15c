# Kafue-RSS

Kafue-RSS is the receive flow-steering and reorder unit of a four-port 200GbE data processing
unit. Each port partition (`rss_port`, placed four times) parses the IPv4 or IPv6 TCP/UDP tuple of
every packet, computes its 32-bit Toeplitz hash with a programmable 40-byte key and looks up its
queue in a 512-entry indirection table. The top (`rss_top`) sends each descriptor to one of four
flow-tracker banks, which deliver packets in sequence order per flow, stage early ones within a
16-packet window and release them when the gap fills or on a timeout. It is implemented on ASAP7
for 1.0 GHz at SS (0.63 V, 100 C) with a long-life set-up: 26 SRAM macros, four partitions of
25,474 logic cells after routing (taps, fill and ties aside; build of 20a1394) and a top of
39,946 synthesized cells, in a die of 405.888 x 202.944 um.

![rss_top after placement (build of 20a1394)](runs/rss_top_20a1394_place.png)

**The partition reads SIGNOFF PASS at 20a1394, with one own check missed; the top is not signed
off at the present commit.**
Release 1.0 is commit 667b1cd (`doc/release.rst`), and 63d1946 was signed off at both levels
(`runs/clean_signoff_63d1946.rst`). Since then two faults of the RTL were mended in af1e106: the
crossbar's head-of-line blocking, which held the ports below 200 Gb/s after back-pressure when
their oldest descriptors named one bank, and a short core reset that let a ring node's old
acknowledge answer the host's next word.

`make signoff` in a clean clone, from an empty build folder at 9d18d3c and again at 20a1394 in
the same folder (`runs/clean_signoff_20a1394.rst`):

- `rss_port`: SIGNOFF PASS (29 checks passed, 5 not applicable) on the frozen outline
  (7,842.9 um2 against the locked 7,843). Setup +34.9 ps, hold +7.9 ps. Every own check passes
  but the clock trunk's share: 88.6% on M5 and M6 against the requirement's 90%, an open item.
- `rss_top`: the detailed route ended with 0 violations after 6 iterations (79.9 min). The
  power grid now keeps the M5 straps out of the halo above the partitions' north pins, which
  were the cause of the stuck route of 4413172. Global route read overflow 0, setup -1.0 ps
  after its repair and hold +9.7 ps at FF. The repair stage then stopped on a resizer error
  (RSZ-0074). With the fallback of 6ff3f04 it went on and stopped again on one M2 overflow in
  its incremental global route (GRT-0116), which the present commit lets through to the
  detailed route, not yet run. So the top has no final database, and its own checks and
  sign-off did not judge a layout.

## Targets

Figures are from the runs named, on the commits the runs table gives. Timing through the SRAMs
rests on typical-only views with a 10% derate and is an estimate.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS with the long-life derates | setup +34.9 ps, hold +7.9 ps (sign-off, extracted); flat +34.8 / +7.9 ps | sign-off and flat timing of rss_port, build of 20a1394 (`runs/clean_signoff_20a1394.rst`) |
| core clock, top | 1.0 GHz at SS | global route after its repair: setup -1.0 ps, hold +9.7 ps at FF (estimates); routed with 0 violations, repair stage stopped (63d1946, before the mends: sign-off setup +12.2 ps, hold +7.9 ps) | build of 20a1394 (`runs/clean_signoff_20a1394.rst`) |
| latency, last tuple beat to descriptor | at most 18 cycles | 16 cycles; 15 for each of 64 frames sent alone after the sustained traffic | bench `latency`, bench `workload` |
| minimum frames on every port | at least 200 Gb/s | 200 Gb/s on every port, with four frames of one bank in a row on every port in step and one port late: the backlog is gone 1,172 cycles after a refusal of 1,000 cycles, and holds at 0 with a port 700 cycles late; 336 Gb/s on the slowest port offered back to back (332 Gb/s in the `workload` run's order); 64 of 64 flows in order | bench `skewed_spray`, bench `workload` |
| partition size | about 22,000 cells | 18,766 synthesized | sign-off of rss_port |
| top size | about 38,000 own cells (corrected from the first estimate of 17,000) | 39,946 synthesized (37,157 without buffers and ties) | sign-off of rss_top |
| partition starting utilization | 52% | 52.0% in the frozen 84.24 um core | floorplan check, build of 20a1394 |
| outline | 2:1, partitions in a row on the south edge | 405.888 x 202.944 um (82,372.5 um2, goal at most 82,373), partitions 88.56 x 88.56 um (7,842.9 um2, goal at most 7,843, passing) | floorplan check and die-area goals, build of 20a1394 |
| SLVT share | at most 25% per level | 0.4% partition (100 of 25,474 cells); top not yet measured on the mended design (0.4% on 63d1946) | level figures, build of 20a1394 (`runs/clean_signoff_20a1394.rst`) |
| clock insertion and skew | 350 / 80 ps in a partition, 590 / 100 ps across the block | partition 283.9 / 51.7 ps at SS; block not yet measured on the mended design (63d1946: `clk` 578.9 / 73.7 ps, `ring_clk` 469.1 / 43.4 ps, flat) | clock check and flat timing, build of 20a1394 (`runs/clean_signoff_20a1394.rst`) |
| port skew at the port registers | sign-off's bar (50 ps) | partition 18.0 ps at SS, 0 of 525 over; top not yet measured on the mended design (63d1946: 17.2 ps) | sign-off, build of 20a1394 (`runs/clean_signoff_20a1394.rst`) |
| clock transition | 45 ps | partition 29.4 ps at TT, 0 of 2,671 pins over; top not yet measured on the mended design (63d1946: 29.9 ps) | sign-off, build of 20a1394 (`runs/clean_signoff_20a1394.rst`) |
| data transition | 90 ps | partition 67.7 ps at SS, 0 pins over; top not yet measured on the mended design | sign-off, build of 20a1394 (`runs/clean_signoff_20a1394.rst`) |
| clock trunk on M5-M6 / M6-M7 | at least 90% of length | partition 88.6% of 1,957.0 um, **missed** (open, `signoff/pending`); top not yet measured on the mended design (63d1946: 92.2%) | trunk check, build of 20a1394 (`runs/clean_signoff_20a1394.rst`) |
| static IR drop | 1.5% per level | partition 0.45% VDD, 0.69% VSS; top not yet measured on the mended design (63d1946: 0.74% VDD, 0.89% VSS) | sign-off's ir check, build of 20a1394 (`runs/clean_signoff_20a1394.rst`) |
| routing | no violation | partition 0, drc and lvs pass; top: detailed route 0 violations (the route of 4413172 was stopped with 24 to 29 violations, `runs/crossbar_ring_build.rst`); drc and lvs not yet run | route summaries and sign-off, build of 20a1394 (`runs/clean_signoff_20a1394.rst`) |
| sign-off | SIGNOFF PASS at both levels | rss_port SIGNOFF PASS (29 passed, 5 not applicable); rss_top SIGNOFF FAIL: no final database, as the repair stage stopped (RSZ-0074, then GRT-0116) | sign-off, build of 20a1394 (`runs/clean_signoff_20a1394.rst`) |

Sizes in the requirements are estimates. The locked `cells` value of each level is the bound for
sign-off's size check and stands at twice the estimate on purpose, because synthesis settings
alone move cell counts by half, so the table keeps the estimates against the measured counts.
The outline is locked too, as a goal on the die area of each level (at most 82,373 um2 for the
top and 7,843 um2 for the partition).

## What is closed and what is open

Closed: the interface and specification, the reference model and its generated cases, the two
Murphi models, the RTL of both levels, the self-checking bench (twelve runs, among them the
replaced-flow outcome of review items M1 and M2, a context-retry merge case, a workload run that
checks its own throughput, order and latency figures, and `skewed_spray`, which checks the rate
under the workload's worst bank order), coverage (100% of lines and 99.5% of branches in the
partition, 99.6% and 98.8% at the top), mutants (28 of 30 and 17 of 20 control mutants in the
partition, 27 of 30 and 18 of 20 at the top, each survivor read in `runs/verification.rst`), the
constraints of both levels and modes, and the design review of the mends (`doc/design_review.rst`,
X1 to X8). `make ci` passes on a clean clone of 7ae5e7b (the flow changes after it are in stages that CI does not run).

Open:

- The top is not signed off on the mended design. Its repair stage stopped on RSZ-0074 in the
  build of 20a1394, and with the fallback of 6ff3f04 on one M2 overflow (GRT-0116), which the
  present commit lets through but has not run, so the swap, final timing, GDS,
  views, own checks, flat timing and sign-off of the top are still to run on that routed
  database. `runs/signoff.csv` still holds the top's figures of 63d1946 and none of the
  `skewed_spray` run, so its `record` check needs a run with `--record` on the finished build.
- The partition's clock trunk lies 88.6% on M5 and M6, against the requirement's 90%
  (`signoff/pending`, `trunk-share-rss_port`). Lifting the trunk's guides to the clock layers
  raised a scratch route from 87.7% to 89.3%; the repair stage's reroute of the ring clock's
  root net lost 0.7 points. Two further trials are in `runs/clean_signoff_20a1394.rst`.
- Global route at the top read setup -1.0 ps after its repair in the build of 20a1394, inside
  the project's rule of 10 ps for starting a detailed route (-10.0 ps in the build of 4413172).
- The top's tree stage takes 33 to 45 minutes, most of it in the macro trim, which times the whole
  top once for each pair of buffer sizes it tries.
- The stitch stage's scan-return repeaters are removed by the setup repairs at the clock stage
  and at global route. Marking them do-not-touch kept `global_connect` from their supply pins,
  so it was taken out. The repair stage mends the paths after routing.
- The repair stage (`make eco`) routes only the nets it changes. The router read a routed level
  back with spacing violations at the tapered ends of the clock tree's rule nets, so those nets
  route without their rule and get it back. Its retries after a route that stops on DRT-1231
  (from 8537fb9) have not yet been exercised, and the cause of such stops in the seventh pass is
  not settled.
- Review items M1 and M2: the outcome is the specified one and the bench checks it, but a
  two-way table cannot tell a replaced flow from a new one.
- In sign-off's `rtl` check, 24 of 33,250 compare points (bits 64 and 65 of the banks' ca_data,
  cb_data and ctx_data) rest on 20,000 random cycles and not on a proof; the check passes with a
  note that says so.

`signoff/pending` lists every known miss with its figure, and `make pending-check` holds the
own checks' verdicts to it.

RTL freeze: the RTL was frozen at 10fc27e and changed since only at af1e106, for the two mends
above. A later change needs a reason from a report, a review or a failing test.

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
top's from 97e5d23, which were written only on the sixth pass's top so far, and match it within
5.8 ps, `runs/handoff_views.rst`). `flow/longlife.tcl` writes the
long-life set-up from the installed kit on its own (`tclsh flow/longlife.tcl FOLDER`). The
integration notes (`doc/integration.rst`) give their use.

## Documents

The specification, interface, bank pipeline, design review, integration notes and the release
note of 1.0 are in `doc/`.
`runs/` holds the runs table, a record of each run that decided something, and the layout
pictures.

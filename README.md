# Kafue-RSS

Kafue-RSS is the receive flow-steering and reorder unit of a four-port 200GbE data processing
unit. Each port partition (`rss_port`, placed four times) parses the IPv4 or IPv6 TCP/UDP tuple of
every packet, computes its 32-bit Toeplitz hash with a programmable 40-byte key and looks up its
queue in a 512-entry indirection table. The top (`rss_top`) sends each descriptor to one of four
flow-tracker banks, which deliver packets in sequence order per flow, stage early ones within a
16-packet window and release them when the gap fills or on a timeout. It is implemented on ASAP7
for 1.0 GHz at SS (0.63 V, 100 C) with a long-life set-up: 26 SRAM macros, four partitions of
25,384 logic cells after routing (taps, fill and ties aside; build of a87e2a7) and a top of
44,797 synthesized cells, in a die of 405.888 x 202.944 um.

![rss_top after placement (build of a87e2a7)](runs/rss_top_a87e2a7_place.png)

**The partition reads SIGNOFF PASS at a87e2a7 with every own check passing; the top is not
signed off at the present commit.**

Release 1.0 is commit 667b1cd (`doc/release.rst`), and 63d1946 was signed off at both levels
(`runs/clean_signoff_63d1946.rst`). Since then the crossbar's head-of-line blocking, which held
the ports below 200 Gb/s after back-pressure when their descriptors named one bank in long runs,
was mended twice. af1e106 gave each partition a landing slot per bank at the top, and a ring
node's short core reset no longer lets an old acknowledge answer the host's next word. Runs of 16
frames of one bank still held the ports in step, so 2a25097 and a87e2a7 split each partition's
descriptor FIFO into four queues, one for each bank, that send a descriptor only with a credit
of its bank's landing entries at the top.

`make signoff`'s steps in a clean clone from an empty build folder at a87e2a7, with the partition's
sign-off run recording (`runs/clean_signoff_a87e2a7.rst`):

- `rss_port`: SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and
  record not applicable) on the frozen outline (7,842.9 um2 against the locked 7,843). Setup
  +51.4 ps, hold +5.6 ps. Every own check passes, the clock trunk's share with 91.2%.
- `rss_top`: global route read overflow 0, and setup -25.3 ps and hold +4.7 ps at FF after its
  repair (estimates; the worst paths end in bank 1's context stage with 84 ps of the tree's
  skew against them). The detailed route ended with 0 violations after 6 iterations
  (108.6 min). The repair stage's route of its changed nets stopped on a pin without access
  (DRT-1231), its second route kept 18 violations (10 against the supply straps), and its
  route of every net was stopped unfinished, for time. So the top has no final database
  in this build, and its own checks and sign-off did not run.

No ECO script or metal-change patch outside the flow exists. The repair and swap stages are
stages of `make` and run on every new layout.

## Targets

Figures are from the runs named, on the commits the runs table gives. Timing through the SRAMs
rests on typical-only views with a 10% derate and is an estimate.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS with the long-life derates | setup +51.4 ps, hold +5.6 ps (sign-off, extracted); flat +51.4 / +5.6 ps | sign-off and flat timing of rss_port, build of a87e2a7 (`runs/clean_signoff_a87e2a7.rst`) |
| core clock, top | 1.0 GHz at SS | global route after its repair: setup -25.3 ps, hold +4.7 ps at FF (estimates); routed with 0 violations, repair stage not finished (63d1946, before the mends: sign-off setup +12.2 ps, hold +7.9 ps) | sign-off and flat timing of rss_top, build of a87e2a7 (`runs/clean_signoff_a87e2a7.rst`) |
| latency, last tuple beat to descriptor | at most 18 cycles | 16 cycles; 15 for each of 64 frames sent alone after the sustained traffic | bench `latency`, bench `workload` |
| minimum frames on every port | at least 200 Gb/s | 200 Gb/s on every port with 16 frames of one bank in a row on every port in step and one port late: held from reset with no refusal (port 3 241 cycles late), and the backlog gone 1,522 cycles after a refusal of 1,200 cycles; with four frames of one bank in a row, gone 1,088 cycles after a refusal of 1,000 cycles and held with a port 700 cycles late; 336 Gb/s on the slowest port offered back to back (332.6 Gb/s in the `workload` run's order); 64 of 64 flows in order | bench `skewed_spray`, bench `workload` |
| partition size | about 22,000 cells | 18,702 synthesized | sign-off of rss_port |
| top size | about 38,000 own cells (corrected from the first estimate of 17,000) | 44,797 synthesized (41,648 without buffers and ties; 4,851 more than at 20a1394, mostly the crossbar's landing entries) | sign-off of rss_top |
| partition starting utilization | 52% | 54.6% in the frozen 84.24 um core (52.0% before the per-bank queues) | placement, build of a87e2a7 (`runs/clean_signoff_a87e2a7.rst`) |
| outline | 2:1, partitions in a row on the south edge | 405.888 x 202.944 um (82,372.5 um2, goal at most 82,373), partitions 88.56 x 88.56 um (7,842.9 um2, goal at most 7,843) | floorplan check and die-area goals, build of a87e2a7 (`runs/clean_signoff_a87e2a7.rst`) |
| SLVT share | at most 25% per level | 0.4% partition (91 of 25,384 cells); top not measured on the present design (0.4% on 63d1946) | level figures, build of a87e2a7 (`runs/clean_signoff_a87e2a7.rst`) |
| clock insertion and skew | 350 / 80 ps in a partition, 590 / 100 ps across the block | partition 267.3 / 43.1 ps at SS; block not measured on the present design (global route estimate of the top's own clk tree 591.2 ps at SS; 63d1946: `clk` 578.9 / 73.7 ps, `ring_clk` 469.1 / 43.4 ps, flat) | clock check and flat timing, build of a87e2a7 (`runs/clean_signoff_a87e2a7.rst`) |
| port skew at the port registers | sign-off's bar (50 ps) | partition 23.2 ps at SS, 0 of 501 over; top not measured on the present design (63d1946: 17.2 ps) | sign-off, build of a87e2a7 (`runs/clean_signoff_a87e2a7.rst`) |
| clock transition | 45 ps | partition 33.0 ps at TT, 0 of 2,600 pins over; top not measured on the present design (63d1946: 29.9 ps) | sign-off, build of a87e2a7 (`runs/clean_signoff_a87e2a7.rst`) |
| data transition | 90 ps | partition 70.1 ps at SS, 0 pins over; top not measured on the present design | sign-off, build of a87e2a7 (`runs/clean_signoff_a87e2a7.rst`) |
| clock trunk on M5-M6 / M6-M7 | at least 90% of length | partition 91.2% of 1,976.8 um; top not measured on the present design (63d1946: 92.2%) | trunk check, build of a87e2a7 (`runs/clean_signoff_a87e2a7.rst`) |
| static IR drop | 1.5% per level | partition 0.45% VDD, 0.69% VSS; top not measured on the present design (63d1946: 0.74% VDD, 0.89% VSS) | sign-off's ir check, build of a87e2a7 (`runs/clean_signoff_a87e2a7.rst`) |
| routing | no violation | partition 0, drc and lvs pass; top: detailed route 0 violations; the repair stage's routes of its changed nets left 18, and its route of every net did not finish; drc and lvs not run | route summaries and sign-off, build of a87e2a7 (`runs/clean_signoff_a87e2a7.rst`) |
| sign-off | SIGNOFF PASS at both levels | rss_port SIGNOFF PASS (28 passed, 6 not applicable in its recording run); rss_top not run: no final database | sign-off, build of a87e2a7 (`runs/clean_signoff_a87e2a7.rst`) |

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
under runs of 16 and of four frames of one bank on every port in step), coverage (100% of lines
and 99.5% of branches in the partition, 99.8% and 99.6% at the top), mutants (28 of 30 and 18 of
20 control mutants in the partition, 27 of 30 and 18 of 20 at the top, each survivor read in
`runs/verification.rst`), the constraints of both levels and modes, the design reviews of the
mends (`doc/design_review.rst`, X1 to X8 and Q1 to Q10), and the partition's layout and sign-off
at a87e2a7. `make ci` passes on a clean clone of 8a14742.

Open:

- The top is not signed off on the present design. In the build of a87e2a7 its repair stage's
  routes of the changed nets did not finish clean: the first stopped on a pin without access
  (DRT-1231), the second kept 18 violations from its 4th iteration to its 20th (10 against the
  supply straps, among them a crossbar net on M3 just above partition 1), and the route of every
  net that the stage then began was stopped unfinished, for time. The swap, final timing,
  GDS, views, own checks, flat timing and sign-off of the top are still to run, and
  `runs/signoff.csv` still holds the top's row of 63d1946. With the fallback of 6ff3f04 and
  3870113 the same stage had finished clean on the routed top of 20a1394 (0 violations in 35.1
  min).
- Global route at the top read setup -25.3 ps after its repair in the build of a87e2a7, outside
  the project's rule of 10 ps for starting a detailed route. The worst paths end in bank 1's
  context stage with 84 ps of the tree's skew against them, and the clock's own insertion at
  global route was 591.2 ps at SS against the block's 590 ps (flat figure, not yet measured).
- At `HASH_WIDTH` 96 a port takes at most 224 Gb/s, so a refusal of 1,200 cycles cannot be
  recovered within the bench's 3,000 cycles at that width, whatever the crossbar (measured on a
  scratch copy, `runs/clean_signoff_a87e2a7.rst`). The block is built at 144.
- The top's tree stage takes 23 to 45 minutes, most of it in the macro trim, which times the whole
  top once for each pair of buffer sizes it tries.
- The stitch stage's scan-return repeaters are removed by the setup repairs at the clock stage
  and at global route. Marking them do-not-touch kept `global_connect` from their supply pins,
  so it was taken out. The repair stage mends the paths after routing.
- The repair stage (`make eco`) routes only the nets it changes. The router read a routed level
  back with spacing violations at the tapered ends of the clock tree's rule nets, so those nets
  route without their rule and get it back. Its retries after a route that stops on DRT-1231
  ran for the first time in the build of a87e2a7 and did not end clean within the stage's
  60 minutes, and the cause of such stops is not settled.
- Review items M1 and M2: the outcome is the specified one and the bench checks it, but a
  two-way table cannot tell a replaced flow from a new one.
- In sign-off's `rtl` check, 24 of 33,250 compare points (bits 64 and 65 of the banks' ca_data,
  cb_data and ctx_data) rest on 20,000 random cycles and not on a proof; the check passes with a
  note that says so (figures of 63d1946).

`signoff/pending` lists every known miss with its figure, and `make pending-check` holds the
own checks' verdicts to it.

RTL freeze: the RTL was frozen at 10fc27e and changed since only at af1e106 and at 2a25097 and
a87e2a7, for the crossbar and ring node mends above. A later change needs a reason from a
report, a review or a failing test.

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

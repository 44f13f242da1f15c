# Kafue-RSS

Kafue-RSS is the receive flow-steering and reorder unit of a four-port 200GbE data processing
unit. Each port partition (`rss_port`, placed four times) parses the IPv4 or IPv6 TCP/UDP tuple of
every packet, computes its 32-bit Toeplitz hash with a programmable 40-byte key and looks up its
queue in a 512-entry indirection table. The top (`rss_top`) sends each descriptor to one of four
flow-tracker banks, which deliver packets in sequence order per flow, stage early ones within a
16-packet window and release them when the gap fills or on a timeout. It is implemented on ASAP7
for 1.0 GHz at SS (0.63 V, 100 C) with a long-life set-up: 26 SRAM macros, four partitions of
25,578 placed cells and a top of 64,086 after routing (release run), in a die of 405.888 x 202.944 um.

![rss_top after routing, with fill (sixth top pass, flow of 9e8831a)](runs/rss_top_sixth_pass.png)

Release 1.0 is commit 667b1cd (`doc/release.rst`), whose clean `make signoff` took 4 h 53 min
(`runs/release_run.rst`). The partition `rss_port` passes the whole sign-off run (SIGNOFF PASS,
every group, `func` and `shift`, SS, TT and FF), with the release bars too.

The top's sixth pass (`runs/top_sixth_pass.rst`) rebuilt the top from its power grid onward with
the flow of 9e8831a, in a build that kept the earlier stages whose inputs had not changed. It
routes without a violation, and sign-off's slack, electrical, ir, drc, lvs and clocks checks all
pass on it: setup +11.3 ps on registers at SS, hold +2.1 ps at FF, no slew or capacitance miss,
IR drop 0.74% on VDD and 0.89% on VSS. A whole run of the sign-off command on it, recorded in
`runs/signoff.csv`, reads SIGNOFF PASS (29 checks). **The top is not done.** The
project's own flat timing misses setup by 29.2 ps on one path into partition 2 and hold by
1.1 ps at FF, where sign-off reads both through the partition's Liberty view with margin. The
block's clock misses its insertion and skew (632.9 / 121.6 ps flat at SS against 590 / 100), and
the trunk share is 89.2% against 90%. `signoff/pending` lists each miss. The RTL is frozen at
10fc27e.

## Targets

Figures are from the runs named, on the commits the runs table gives. Timing through the SRAMs
rests on typical-only views with a 10% derate and is an estimate.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS with the long-life derates | setup +33.7 ps, hold +4.6 ps (sign-off, extracted) | sign-off of rss_port, release run of 667b1cd (as in every run since b5893f4) |
| core clock, top | 1.0 GHz at SS | sign-off: setup +11.3 ps at SS on registers (lock-up latches borrow, 0.0 ps), hold +2.1 ps at FF, `func` and `shift`; flat timing misses: setup -29.2 ps at SS on one path into partition 2, hold -1.1 ps at FF (release run -13.2 / -0.9 ps) | sign-off and flat timing, sixth top pass, flow of 9e8831a (`runs/top_sixth_pass.rst`) |
| latency, last tuple beat to descriptor | at most 18 cycles | 16 cycles; 15 for each of 64 frames sent alone after the sustained traffic | bench `latency`, bench `workload` |
| minimum frames on every port | at least 200 Gb/s | 335 Gb/s accepted by the slowest port, `tready` high at 200 Gb/s on every port, 64 of 64 flows in order, each checked by the run | bench `workload` |
| partition size | about 22,000 cells | 18,736 synthesized | sign-off of rss_port |
| top size | about 38,000 own cells (corrected from the first estimate of 17,000) | 38,225 synthesized (35,448 without buffers and ties) | sign-off of rss_top |
| partition starting utilization | 52% | 52.0% | floorplan check |
| outline | 2:1, partitions in a row on the south edge | 405.888 x 202.944 um (82,372 um2), partitions 88.56 x 88.56 um, band 108.2 um | floorplan check, die-area goals |
| SLVT share | at most 25% per level | 0.4% partition, 0.5% top | level figures, sixth top pass, flow of 9e8831a (`runs/top_sixth_pass.rst`) |
| clock insertion and skew | 350 / 80 ps in a partition, 590 / 100 ps across the block | partition 283.6 / 51.5 ps at SS; block `clk` 632.9 / 121.6 ps at SS and 394.2 / 83.9 ps at FF, `ring_clk` 608.1 / 160.3 ps at SS, flat (miss; release run `clk` 615.1 / 121.2 ps) | clock check and flat timing, sixth top pass, flow of 9e8831a (`runs/top_sixth_pass.rst`) |
| port skew at the port registers | sign-off's bar (50 ps) | 25.6 ps at SS, 23.4 ps at FF, 0 of 287 port registers over | sign-off, release run of 667b1cd |
| clock transition | 45 ps | partition passes; top passes sign-off's clocks check (release run 36.8 ps at TT) | sign-off, sixth top pass, flow of 9e8831a (`runs/top_sixth_pass.rst`) |
| data transition | 90 ps | partition passes; top 0 pins over at SS, TT and FF (release run 21, all clock buffer inputs) | sign-off, sixth top pass, flow of 9e8831a (`runs/top_sixth_pass.rst`) |
| clock trunk on M5-M6 / M6-M7 | at least 90% of length | partition 90.6%; top 89.2% of 14,309 um (miss; release run 88.3%) | trunk check, sixth top pass, flow of 9e8831a (`runs/top_sixth_pass.rst`) |
| static IR drop | 1.5% per level | partition 0.45% VDD, 0.70% VSS; top 0.74% VDD, 0.89% VSS (release run 1.63% / 1.34%) | sign-off's ir check, sixth top pass, flow of 9e8831a (`runs/top_sixth_pass.rst`) |
| routing | no violation | partition 0; top 0 router violations, lvs and drc clean | route summary and sign-off, sixth top pass, flow of 9e8831a (`runs/top_sixth_pass.rst`) |
| sign-off | SIGNOFF PASS at both levels | rss_port PASS, also with the release bars; rss_top PASS (29 checks, recorded), but the project's flat timing and clock checks still miss | sign-off, release run of 667b1cd (rss_port) and sixth top pass, flow of 9e8831a (`runs/top_sixth_pass.rst`) |

Sizes in the requirements are estimates. The locked `cells` value of each level is the bound for
sign-off's size check and stands at twice the estimate on purpose, because synthesis settings
alone move cell counts by half, so the table keeps the estimates against the measured counts.
The outline is locked too, as a goal on the die area of each level (at most 82,373 um2 for the
top and 7,843 um2 for the partition).

## What is closed and what is open

Closed: the interface and specification, the reference model and its generated cases, the two
Murphi models, the RTL of both levels (frozen), the self-checking bench (eleven runs, among them
the replaced-flow outcome of review items M1 and M2, a context-retry merge case and a workload
run that checks its own throughput, order and latency figures), coverage (100% of lines and
99.5% of branches in the partition, 99.6% and 98.8% at the top on the present bench), mutants
(28 of 30 and 17 of 20 control mutants in the partition, 27 of 30 and 18 of 20 at the top, each
survivor read in `runs/verification.rst`), the constraints of both levels and modes, and the
partition from synthesis to a signed-off GDS. `make ci` passes on a clean clone.

Open:

- The top's flat timing (sixth pass): setup -29.2 ps at SS from the top's `clearing` register
  into partition 2's FIFO, and hold -1.1 ps at FF at the `ring_clk` lock-up latch ahead of
  partition 3. Sign-off reads both through the partition's Liberty view and passes them. The
  two have not been compared path by path. The partition's views without the derates (below)
  and clock review row C16 are the likely causes.
- The top's clock: 632.9 ps of insertion and 121.6 ps of skew flat at SS (`ring_clk` 608.1 /
  160.3 ps), and 89.2% of the trunk on M6-M7. The own feed runs that cured the partition leaves'
  slew added a repeater level. A revised clock plan (one trunk per clock, balance at the trunk's
  end, a 20 ps macro lead) reached 557.6 ps at the tree stage and 573.1 ps at global route on a
  copy of the flow (`runs/top_clock_study.rst`), and its review found two high faults (rows C13
  and C14), so it is not in the flow yet.
- The top's build of the sixth pass kept the stages whose inputs had not changed, so no
  `make signoff` from a clean checkout has run on this flow.
- The stitch stage's scan-return repeaters are removed by the setup repairs at the clock stage
  and at global route (64, then 50, then 41). Marking them do-not-touch kept `global_connect`
  from their supply pins, so it was taken out. The repair stage mends the paths after routing.
- The repair stage (`make eco`) routes the whole top again (76 minutes in the sixth pass). A
  stage that reroutes only the changed nets stops with DRT-1231 on pins it never touched, at
  both levels (`runs/eco_changed_nets.rst`), so it is not in the flow. The swap stage mends the
  last misses without touching a wire.
- The partition's Liberty models come out of OpenSTA without the SDC's derates, so the top's
  sign-off reads the partition boundary optimistically by up to 71 ps. Flat timing covers those
  paths (`runs/handoff_views.rst`, integration notes).
- Review items M1 and M2: the outcome is the specified one and the bench checks it, but a
  two-way table cannot tell a replaced flow from a new one.
- In the RTL check, 24 of 33,250 compare points (bits 64 and 65 of the banks' ca_data, cb_data
  and ctx_data) rest on 20,000 random cycles and not on a proof.

`signoff/pending` lists every known miss with its figure, and `make pending-check` holds the
own checks' verdicts to it.

RTL freeze: the RTL last changed at 10fc27e. The first full pass called for no RTL change, so
the RTL is frozen there; a later change needs a reason from a report, a review or a failing
test.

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
the SDC of `func` and `shift`, and Liberty models at SS, TT and FF. `flow/longlife.tcl` writes the
long-life set-up from the installed kit on its own (`tclsh flow/longlife.tcl FOLDER`). The
integration notes (`doc/integration.rst`) give their use.

## Documents

The specification, interface, bank pipeline, design review, integration notes and the release
note of 1.0 are in `doc/`.
`runs/` holds the runs table, a record of each run that decided something, and the layout
pictures.

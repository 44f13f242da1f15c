# Kafue-RSS

Kafue-RSS is the receive flow-steering and reorder unit of a four-port 200GbE data processing
unit. Each port partition (`rss_port`, placed four times) parses the IPv4 or IPv6 TCP/UDP tuple of
every packet, computes its 32-bit Toeplitz hash with a programmable 40-byte key and looks up its
queue in a 512-entry indirection table. The top (`rss_top`) sends each descriptor to one of four
flow-tracker banks, which deliver packets in sequence order per flow, stage early ones within a
16-packet window and release them when the gap fills or on a timeout. It is implemented on ASAP7
for 1.0 GHz at SS (0.63 V, 100 C) with a long-life set-up: 26 SRAM macros, four partitions of
25,438 logic cells and a top of 61,671 after routing (taps, fill and ties aside; clean run of
63d1946), in a die of 405.888 x 202.944 um.

![rss_top after routing, with fill (clean make signoff of 63d1946)](runs/rss_top_eighth_pass.png)

Release 1.0 is commit 667b1cd (`doc/release.rst`). Both levels are signed off. A clean
checkout of 63d1946 was built by `make signoff` in 4 h 18 min, from the RTL to GDS and views.
The run exited 0 (`runs/clean_signoff_63d1946.rst`):

- `rss_port` read SIGNOFF PASS (29 checks).
- `rss_top` read SIGNOFF PASS (30 checks), with the die-area goals in.
- Every one of the project's own checks passed, and `make pending-check` passed.

At the top:

- setup +12.2 ps on registers at SS (lock-up latches borrow, 0.0 ps);
- hold +7.9 ps;
- flat timing 0.0 / +4.0 ps;
- `clk` 578.9 ps of insertion and 73.7 ps of skew, flat;
- 92.2% of the clock trunk on M6-M7.

The final DEF of each level is byte for byte that of the earlier clean run of 8537fb9
(`runs/top_eighth_pass.rst`). That run passed every check of the design, but exited on two
stale rows of `signoff/pending`. 63d1946 removed those rows and changes no input of the flow.
The RTL is frozen at 10fc27e.

## Targets

Figures are from the runs named, on the commits the runs table gives. Timing through the SRAMs
rests on typical-only views with a 10% derate and is an estimate.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS with the long-life derates | setup +33.7 ps, hold +4.6 ps (sign-off, extracted); flat +33.7 / +4.0 ps | sign-off and flat timing of rss_port, clean `make signoff` of 63d1946 (`runs/clean_signoff_63d1946.rst`) |
| core clock, top | 1.0 GHz at SS | sign-off: setup +12.2 ps at SS on registers (lock-up latches borrow, 0.0 ps), hold +7.9 ps (TT; +9.9 ps at FF); flat timing setup 0.0 ps, hold +4.0 ps at FF (seventh pass: sign-off hold -4.9 ps, flat -33.2 / -11.7 ps) | sign-off and flat timing, clean `make signoff` of 63d1946 (`runs/clean_signoff_63d1946.rst`) |
| latency, last tuple beat to descriptor | at most 18 cycles | 16 cycles; 15 for each of 64 frames sent alone after the sustained traffic | bench `latency`, bench `workload` |
| minimum frames on every port | at least 200 Gb/s | 335 Gb/s accepted by the slowest port, `tready` high at 200 Gb/s on every port, 64 of 64 flows in order, each checked by the run | bench `workload` |
| partition size | about 22,000 cells | 18,736 synthesized | sign-off of rss_port |
| top size | about 38,000 own cells (corrected from the first estimate of 17,000) | 38,225 synthesized (35,448 without buffers and ties) | sign-off of rss_top |
| partition starting utilization | 52% | 52.0% | floorplan check |
| outline | 2:1, partitions in a row on the south edge | 405.888 x 202.944 um (82,372 um2), partitions 88.56 x 88.56 um, band 108.2 um | floorplan check, die-area goals |
| SLVT share | at most 25% per level | 0.4% partition, 0.4% top | level figures, clean `make signoff` of 63d1946 (`runs/clean_signoff_63d1946.rst`) |
| clock insertion and skew | 350 / 80 ps in a partition, 590 / 100 ps across the block | partition 283.6 / 51.5 ps at SS; block `clk` 578.9 / 73.7 ps and `ring_clk` 469.1 / 43.4 ps, worst of SS and FF, flat | clock check and flat timing, clean `make signoff` of 63d1946 (`runs/clean_signoff_63d1946.rst`) |
| port skew at the port registers | sign-off's bar (50 ps) | 17.2 ps at SS, 16.6 ps at FF, 0 of 287 port registers over | sign-off, clean `make signoff` of 63d1946 (`runs/clean_signoff_63d1946.rst`) |
| clock transition | 45 ps | partition passes; top 29.9 ps at TT, 0 of 9,801 pins over | sign-off, clean `make signoff` of 63d1946 (`runs/clean_signoff_63d1946.rst`) |
| data transition | 90 ps | partition passes; top 0 pins over at SS, TT and FF | sign-off, clean `make signoff` of 63d1946 (`runs/clean_signoff_63d1946.rst`) |
| clock trunk on M5-M6 / M6-M7 | at least 90% of length | partition 90.6%; top 92.2% of 20,212 um | trunk check, clean `make signoff` of 63d1946 (`runs/clean_signoff_63d1946.rst`) |
| static IR drop | 1.5% per level | partition 0.45% VDD, 0.70% VSS; top 0.74% VDD, 0.89% VSS | sign-off's ir check, clean `make signoff` of 63d1946 (`runs/clean_signoff_63d1946.rst`) |
| routing | no violation | partition 0; top 0 router violations after the detailed route and after the repair stage's route, lvs and drc clean | route summaries and sign-off, clean `make signoff` of 63d1946 (`runs/clean_signoff_63d1946.rst`) |
| sign-off | SIGNOFF PASS at both levels | rss_port SIGNOFF PASS (29 checks); rss_top SIGNOFF PASS (30 checks); every own check passes; `make signoff` exits 0 | sign-off, clean `make signoff` of 63d1946 (`runs/clean_signoff_63d1946.rst`) |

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
survivor read in `runs/verification.rst`), the constraints of both levels and modes, and both
levels from synthesis to a signed-off GDS: a clean `make signoff` of 63d1946 exits 0 with SIGNOFF PASS
at both levels. `make ci` passes on a clean clone.

Open:

- Global route of the clean runs read setup -10.2 ps, 0.2 ps outside the project's rule of
  10 ps for starting a detailed route. A scratch session routed the global-routed database of
  63d1946 afresh and put the worst paths at `scan_out[6]` (-3.5 ps) and two bank paths (-1.4 ps).
  The detailed route went on and recovered it (+12.2 ps on registers after routing). The global
  route stage itself was not changed.
- The top's tree stage takes 40 to 45 minutes, most of it in the macro trim, which times the whole
  top once for each pair of buffer sizes it tries.
- The stitch stage's scan-return repeaters are removed by the setup repairs at the clock stage
  and at global route. Marking them do-not-touch kept `global_connect` from their supply pins,
  so it was taken out. The repair stage mends the paths after routing.
- The repair stage (`make eco`) routes only the nets it changes. The router read a routed level
  back with spacing violations at the tapered ends of the clock tree's rule nets, so those nets
  route without their rule and get it back. In the clean runs of 8537fb9 and 63d1946 it routed 1,239
  changed nets of the top clean at the first attempt, in 27.6 and 23.9 minutes
  (`runs/eco_changed_nets.rst`, `runs/clean_signoff_63d1946.rst`). In the
  seventh pass both of its routes at the top had stopped on DRT-1231 at pins of nets that kept
  their wires. From 8537fb9 it repeats the route up to four times, clearing each such net with
  every net on that pin's instance, before it routes the whole level again. Those retries have
  not yet been exercised on a route that stops, and the cause of the stops is not settled.
- Review items M1 and M2: the outcome is the specified one and the bench checks it, but a
  two-way table cannot tell a replaced flow from a new one.
- In sign-off's `rtl` check, 24 of 33,250 compare points (bits 64 and 65 of the banks' ca_data, cb_data
  and ctx_data) rest on 20,000 random cycles and not on a proof; the check passes with a note
  that says so.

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

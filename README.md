# Kafue-RSS

Kafue-RSS is the receive flow-steering and reorder unit of a four-port 200GbE data processing
unit. Each port partition (`rss_port`, placed four times) parses the IPv4 or IPv6 TCP/UDP tuple of
every packet, computes its 32-bit Toeplitz hash with a programmable 40-byte key and looks up its
queue in a 512-entry indirection table. The top (`rss_top`) sends each descriptor to one of four
flow-tracker banks, which deliver packets in sequence order per flow, stage early ones within a
16-packet window and release them when the gap fills or on a timeout. It is implemented on ASAP7
for 1.0 GHz at SS (0.63 V, 100 C) with a long-life set-up: 26 SRAM macros and about 143,000
placed instances with taps (four partitions of 21,767 and a top of 56,155 after placement).

![rss_top after placement](runs/rss_top_place.png)

The design is **not signed off**. Both levels are synthesized at full size and placed on their
designed floorplans with timing met at placement. The partition is also stitched, clocked,
routed and streamed to GDS with timing met on its extraction. The top's back end and the whole
sign-off run at both levels are not done yet.

## Targets

Figures are from the runs named, on the commits the runs table gives. Timing through the SRAMs
rests on typical-only views with a 10% derate and is an estimate.

| target | requirement | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS with the long-life derates | `rss_port` +71.1 ps, `rss_top` +78.1 ps worst slack in `func` after placement, ideal clocks | placement (runs table) |
| latency, last tuple beat to descriptor | at most 18 cycles | 16 cycles | bench `latency` |
| minimum frames on every port | at least 200 Gb/s | 335 Gb/s (slowest port) | bench `workload` |
| partition size | about 22,000 cells | 18,739 synthesized, 21,767 placed instances | first synthesis, placement |
| top size | about 17,000 cells | 38,243 synthesized (35,448 without buffers and ties) | placement of 3717bcd |
| partition starting utilization | 52% | 52.0% | floorplan check |
| outline | 2:1, partitions in a row on the south edge | 405.9 x 202.9 um, 2.000 | floorplan check |
| SLVT share | at most 25% per level | 0.5% and 0.1% after placement | placement |
| top global route | no overflow | 0 on M2 to M7 | placement |
| partition after routing | no setup or hold miss at SS and FF | setup +27.5 ps (SS), hold +5.5 ps (FF), 0 router violations, 0 slew misses | back end of the partition |
| clock insertion and skew | 350 ps / 80 ps in a partition, 590 ps / 100 ps across the block | partition 310.5 / 58.6 ps at SS after the tree; block not measured yet | back end of the partition |
| clock trunk on M5-M6 / M6-M7 | at least 90% of length | not measured yet | |
| static IR drop | 1.5% per level | not measured yet | |
| sign-off | SIGNOFF PASS at both levels | not run in full | |

## What is closed and what is open

Closed at this commit: the interface and specification, the Python reference model and its
generated cases, the two Murphi models (`make model`, every configuration passes), the RTL of
both levels, the self-checking bench (ten runs, all passing on the RTL; mutants caught 27 of 30
and 18 of 20 at the top, 28 of 30 and 17 of 20 in the partition), the constraints of both levels
and modes, the long-life set-up script, and the flow through placement with the floorplan, power
grid and scan flop swap. `make ci` passes on a clean clone in about 11 minutes.

Open:

- The top's scan stitching, clock tree, routing and GDS. The partition's routed views exist,
  but the top's sign-off configuration still reads its placement abstract.
- The whole sign-off run at both levels, and the flat timing, insertion, skew, trunk-layer and IR
  drop scripts.
- A flow that loses its way to a replacement and returns with a number from 0 to 16 restarts at
  zero (Design review, M1 and M2), found by the message model, with no bench case yet.
- The bench passed a variant of the bank in which CB could move into CTX on a merge alone. A
  checker bound into the banks caught it, and the bench does not yet.
- Coverage is not in CI yet (it comes with RTL freeze); the bench's own measurement was 99.8% of
  lines and 99.1% of branches before the last bank changes.

`signoff/pending` lists every known miss with its figure.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Yosys
(with `read_slang`), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout with its Python
module, Python 3 with pytest, and rumur for `make model`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`, and nothing of it is copied into the repository.

## Test command

    make ci

This runs the reference model's self-tests, `signoff run --only lock,design,bench,mutants` at both
levels, the flow of `rss_port` through placement with its floorplan and placement checks,
`signoff run --early` at both levels, and the four-state reset check. `.ci/run` installs what it
needs and calls it.

## Building

    make place LEVEL=rss_port     # synthesis, floorplan, power grid, scan swap, placement
    make groute LEVEL=rss_top     # the top, with an abstract of the placed partition
    make backend LEVEL=rss_port   # scan chains, clock tree, routing, final timing, GDS, views
    make model                    # Murphi models

Each stage writes a checkpoint under `build/LEVEL/` and runs again only when the content of its
inputs changes.

## Documents

The specification, interface, bank pipeline, design review and integration notes are in `doc/`.
`runs/` holds the runs table, a record of each run that decided something, and the layout
pictures.

# ODUXC slice

The ODUXC slice is the ODU cross-connect of an OTN switch: eight ports of up
to 100G, each carrying an ODU4 or a mix of ODU0 to ODU3 and ODUflex
channels, switched through a time-slot interchange. Each of the eight port
partitions packs its channels into 128-bit cells, one per calendar slot, into
its own pair of 256x128 SRAM banks at the top level. The top reads a slot map
every cycle and steers one cell to every egress port through an 8x8 crossbar,
and the egress side of each partition rebuilds the channels and regenerates
the GMP counts Cm and Cn. It is built on ASAP7 for a 1.0625 GHz `core_clk`,
as one hardened partition placed eight times under a top level with 18 SRAM
macros.

![Top level after global routing, third pass: partitions and SRAMs grey, band cells by unit](runs/oduxc_groute.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review of the plan
in [doc/design_review.rst](doc/design_review.rst), and the run records in
[runs/](runs/).

## Status

This is the third full pass. It keeps the RTL (frozen, see below) and the
placements of the second pass and rebuilds both levels from their tree
stages with three changes: the scan chains are ordered by clock branch once
the tree exists, the band's register trees are padded to the partitions'
registers, and each tap's enable register is delayed by its gate's spare
slack. Figures name the run record that gave them; they come from the flow
of commit 72891e5 and its successors up to this README's commit
([runs/third-full-pass.rst](runs/third-full-pass.rst)). `make ci` last
passed on a clean clone at the end of the second pass.

RTL freeze: the RTL is frozen at commit 836e2ad (CH-5 and CH-7), the last
RTL change. The die outline that the partitions' 58% starting utilization
gives is 348.19 um wide and 1,218.78 um tall. From here on an RTL change
needs a reason from a report, a review or a failing test.

Closed so far:

- The RTL of the partition and the top passes all 24 bench runs at the top
  and at the partition, and the sign-off command's coverage and mutant checks
  pass at both levels on the frozen RTL.
- `CHANNELS` is 16, set from the first synthesis at 32 and 16 channels.
- The ring node's pending flag is a `ring_clk` register (CH-5), and
  calendar reads behind a stopped band gate finish (CH-7).
- Scan chains ordered by clock branch: the partition's tree stage needed
  4,337 hold buffers instead of 13,214, and its global route stage 5,523
  instead of 22,700 (runs/third-full-pass.rst).
- Global routing converges without overflow at both levels.
- The partition's `core_clk` tree: 89.1% of its registers behind a gate
  (at least 80%), from the project's clock report on the second pass's tree
  database.

Open, each with its reason in [signoff/pending](signoff/pending):

- Detailed routing does not converge in the pass's time: the partition's
  violations fell from 98,716 to 3,855 over twelve iterations, the later
  ones taking 21 to 29 minutes each, and the top's iteration 0 took over an
  hour and left 37,674. Both are now capped (partition after iteration 3,
  top after iteration 1). The top's capped run saved its routed database
  with 12,516 violations; the partition's had not ended when this landed.
  GDS, final views, both sign-off runs, flat timing and the clock reports
  on routed trees are still to run.
- Insertion across the hierarchy is far over its 595 ps limit: the trunk
  reaches the partition taps at about 535 ps and the partition's registers
  sit about 508 ps below their tap, and the band's trees are padded to match
  (CH-8). Tap spread is 28.9 ps against 20 ps, because the band groups are
  padded in steps of about 25 ps.
- Partition skew 113 ps against 80 ps on the second pass's tree (CH-6).
- The top's setup: the enable registers of partitions 0 to 3 and 6 and 7
  miss by 42 to 350 ps after the tree (enable logic left in the band), the
  raw `rst_core_n` into the taps' pending synchronizers by up to 314 ps,
  and `rst_ring_n` to the partition pins by 230 ps. Hold repair at the top
  still stops at its buffer limit.
- The partition's setup at global routing: -105 ps after repair, against
  -25 ps in the second pass, with the paths not yet read.
- The partition is 126,715 cells after its tree stage, above the 72,000
  that the size check allows for its planned 48,000, because its storage is
  all flip-flops (runs/first-synthesis.rst).

## Targets and results

| Target | Limit | Measured | From |
|---|---|---|---|
| Throughput a port | 127.5 Gb/s | 127.5 Gb/s (client data 102.8 Gb/s) | bench `workload`, signoff bench check |
| Read side, map read to egress input register | 5 cycles | 5 cycles | bench, every run |
| Setup at SS, partition | met at sign-off | -8.2 ps placed (second pass), -39.8 ps after the tree, -105 ps after repair at global route | runs/third-full-pass.rst |
| Setup at SS, top | met at sign-off | -369 ps placed (second pass), -346.7 ps after the tree, -130.7 ps after repair at global route | runs/third-full-pass.rst |
| Hold at FF, partition | met at sign-off | -2.6 ps after the tree (placement parasitics) | runs/third-full-pass.rst |
| Setup uncertainty | 3% of each period | 28.24, 60, 240 ps in the SDCs | constraints/ |
| Hold uncertainty | 8 ps | 8 ps in the SDCs | constraints/ |
| Ports: rx input, tx output, ring | 900 ps, 470 ps, 4 ns | as in the SDCs, from the mean clock arrival | early sign-off runs |
| core_clk flops behind a gate | at least 80% | 89.1% partition | clock report on the partition's tree database |
| SLVT share | at most 28% | 0% (LVT 9.4% in the partition after the tree) | clock report on the partition's tree database |
| Tap spread | at most 20 ps | 28.9 ps at SS, placement parasitics | runs/third-full-pass.rst |
| Insertion, core_clk | at most 595 ps | partition registers about 508 ps below their taps (mean, SS); taps at 523.5 to 552.3 ps; band registers padded to 1,043 ps | runs/third-full-pass.rst |
| Skew inside a partition | at most 80 ps | 113 ps at SS | runs/second-full-pass.rst |
| Skew across the hierarchy, enable slack | 100 ps, met | partition enables -13.6 ps; hierarchy not measured on finished trees | runs/second-full-pass.rst |
| Partition starting utilization | 58% | 58.2%, 58% after placement, 67% after the tree | runs/third-full-pass.rst |
| Top channels | at most 10 um | 9.4 to 9.9 um | top floorplan script and check |
| Outline | about 1 to 3.5 | 348.19 x 1,218.78 um (3.50) | top floorplan |
| Partition cells | 48,000 planned, 72,000 allowed | 111,323 after placement, 126,715 after the tree | runs/third-full-pass.rst |
| Top's own cells | 17,000 planned, 51,000 allowed | 18,557 | runs/first-synthesis.rst |
| Static IR drop | 3% per rail (2% top, 1% partition) | not measured | |
| Scan chains | every chain shifts | 19 of 19 and 155 of 155 on the second pass's placed netlists; the reordered chains are shifted on the final netlists | runs/second-full-pass.rst |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design and bench checks on both levels,
the four-state reset simulation with its planted fault, the partition
through global placement with the floorplan and scan check (and a planted
fault that it must catch), and the early sign-off runs of both levels.

Other targets:

| Target | What it builds |
|---|---|
| `make place-port`, `cts-port`, `route-port`, `final-port` | the partition through each stage, to its GDS |
| `make place-top`, `cts-top`, `route-top`, `final-top` | the top level: up to routing on the early views of the partition's tree stage (`make early-port`), its final stage on the views of the routed partition |
| `make signoff` | both levels to GDS, the sign-off command on each, the scan shift simulation and the clock reports with flat timing |
| `make reset-x` | the four-state reset simulation in Icarus and its self-test |
| `make check-floorplan-top` | the floorplan and scan check of the placed top |

Every stage writes its database, logs and reports under `build/LEVEL/` and is
redone when the content of its inputs changes. `build/` may be a link to a
cache folder.

The project needs these tools on the path: the sign-off command `signoff`
(version 1.6d), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, GNU make and Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

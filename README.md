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

![Top level after its clock tree stage](runs/oduxc_cts.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review of the plan
in [doc/design_review.rst](doc/design_review.rst), and the run records in
[runs/](runs/).

## Status

This is the second full pass. Both levels were rebuilt from synthesis after
the RTL changes of this pass (CH-5, CH-7), and both went through placement,
their tree stages and global routing into detailed routing. Neither level
has a routed database, a GDS or a full sign-off run yet. The figures below
name the run record that gave them; they come from the runs of this pass
with the flow of commit e4638ea. `make ci` last passed on a clean clone of commit 5827841
(first pass). Every part of `make ci` passed on this pass's commits in
separate runs, not on a clean clone: lock, design, bench, coverage and
mutants of both levels, the four-state reset simulation and its planted
fault, the partition's floorplan and scan check with its planted fault, and
the early sign-off runs of both levels.

Closed so far:

- The RTL of the partition and the top passes all 24 bench runs at the top
  and at the partition, and the sign-off command's coverage and mutant checks
  pass at both levels on this pass's RTL.
- `CHANNELS` is 16, set from the first synthesis at 32 and 16 channels.
- The ring node's pending flag is a `ring_clk` register (CH-5), and the
  crossings checks of both levels pass on this pass's tree databases. That change
  exposed a hang in calendar reads behind a stopped band gate, which is
  fixed (CH-7), so register reads now finish within 16 ring cycles with
  every port off.
- The scan chains are stitched over bands of eight rows. The chain links of
  the first pass crossed the partition, and slew repair then added 58,578
  buffers; now it adds 140, and the partition stays at 58% after placement
  and 69% after its tree (runs/second-full-pass.rst).
- Global routing of the partition converges with no overflow once it keeps
  10% in reserve above M2 and 30% on M2 (runs/second-full-pass.rst).
- The top's tree stage builds the trunk, puts the strongest gate at every
  tap, locks the gates so that none is cloned, and reaches the taps at 523
  to 552 ps on placement parasitics.
- The partition's `core_clk` tree: insertion 577 ps (limit 595 ps), 89.1%
  of its registers behind a gate (at least 80%), from the project's clock
  report on the tree database.
- The scan shift simulation passes through all 19 chains of this pass's
  placed partition and all 155 chains of the placed top with its
  partitions (runs/second-full-pass.rst).

Open, each with its reason in [signoff/pending](signoff/pending):

- Partition skew is 113 ps at SS against 80 ps (CH-6), and 26 of its 2,104
  gate enables miss setup by up to 14 ps, on the tree database. The 284 ps
  reported in the first pass was the gate enable check, not register skew.
- Tap spread is 29.3 ps against 20 ps, because the band groups are padded
  in steps of about 25 ps.
- Insertion across the hierarchy: the trunk reaches the partition taps at
  532 to 537 ps, and the partition's own tree adds up to 577 ps, so the
  595 ps limit is missed at the partition registers.
- Hold at both levels: scan links between branches of the tree need hold
  buffers, 13,214 in the partition and 15,568 at the top, where hold repair
  reached its buffer limit (worst -209 ps at FF).
- The top's setup: -426 ps after its tree, on the raw `rst_core_n` and the
  partitions' `ring_pending` into the taps' pending synchronizers.
- The partition is 111,323 cells after placement, above the 72,000 that the
  size check allows for its planned 48,000, because its storage is all
  flip-flops (runs/first-synthesis.rst).
- Detailed routing did not finish on either level: the partition's
  violations fell from 85,533 to 3,860 over nine iterations, mostly on M2,
  with 35,900 hold buffers in its rows, and the top's first iteration left
  29,200. GDS, the views of a routed partition,
  both full sign-off runs, flat timing, the clock reports on routed trees
  and the IR drop at the bump feed points have not run on this pass.
- The RTL is not frozen yet. The crossings checks of both levels pass on
  this pass's tree databases (with two net name clashes renamed, which the
  flow now avoids), and the full sign-off runs on final netlists come next.
  The current tree and routing databases hold those clashing names, so both
  levels are rebuilt from their tree stages before sign-off.

## Targets and results

| Target | Limit | Measured | From |
|---|---|---|---|
| Throughput a port | 127.5 Gb/s | 127.5 Gb/s (client data 102.8 Gb/s) | bench `workload`, signoff bench check |
| Read side, map read to egress input register | 5 cycles | 5 cycles | bench, every run |
| Setup at SS, partition | met at sign-off | -8.2 ps placed, -20.8 ps after the tree, -25 ps after repair at global route | runs/second-full-pass.rst |
| Setup at SS, top | met at sign-off | -369 ps placed, -426 ps after the tree | runs/second-full-pass.rst |
| Hold at FF, partition | met at sign-off | -53 ps after the tree (placement parasitics) | runs/second-full-pass.rst |
| Setup uncertainty | 3% of each period | 28.24, 60, 240 ps in the SDCs | constraints/ |
| Hold uncertainty | 8 ps | 8 ps in the SDCs | constraints/ |
| Ports: rx input, tx output, ring | 900 ps, 470 ps, 4 ns | as in the SDCs, from the mean clock arrival | early sign-off runs |
| core_clk flops behind a gate | at least 80% | 89.1% partition | clock report on the partition's tree database |
| SLVT share | at most 28% | 0% (LVT 9.4% in the partition after the tree) | clock report on the partition's tree database |
| Tap spread | at most 20 ps | 29.3 ps at SS, placement parasitics | runs/second-full-pass.rst |
| Insertion, core_clk | at most 595 ps | partition tree alone 577 ps; trunk to the partition taps 532 to 537 ps | runs/second-full-pass.rst |
| Skew inside a partition | at most 80 ps | 113 ps at SS | runs/second-full-pass.rst |
| Skew across the hierarchy, enable slack | 100 ps, met | partition enables -13.6 ps; hierarchy not measured on finished trees | runs/second-full-pass.rst |
| Partition starting utilization | 58% | 58.2%, 58% after placement, 69% after the tree | runs/second-full-pass.rst |
| Top channels | at most 10 um | 9.4 to 9.9 um | top floorplan script and check |
| Outline | about 1 to 3.5 | 348.19 x 1,218.78 um (3.50) | top floorplan |
| Partition cells | 48,000 planned, 72,000 allowed | 111,323 after placement | runs/second-full-pass.rst |
| Top's own cells | 17,000 planned, 51,000 allowed | 18,557 | runs/first-synthesis.rst |
| Static IR drop | 3% per rail (2% top, 1% partition) | not measured | |
| Scan chains | every chain shifts | 19 of 19 and 155 of 155 on this pass's placed netlists | runs/second-full-pass.rst |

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

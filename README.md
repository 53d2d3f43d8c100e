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

![Routed top, fourth pass: partitions and SRAMs grey, band cells by unit, M2 to M7](runs/oduxc_final.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the guide for chip
integration in [doc/integration.rst](doc/integration.rst), verification in
[doc/verification.rst](doc/verification.rst), the review findings in
[doc/design_review.rst](doc/design_review.rst), and the run records in
[runs/](runs/).

## Status

Nothing is signed off. The RTL carries the tenth pass's mends (interface
specification, "Ingress words", "Register ring" and "Resets"; CH-17 to
CH-23 in the design review table): the 64-word ingress store with a list
for each channel, ring nodes that drop ring words while their ring reset
lasts, tx fields that hold through a core reset, and each clock domain
taking another's reset only as data through its own synchronizer, with
the crossings check's reset entries narrowed to match. The partition's
RTL is that of commit ddf0b28; the top's adds commit e82ff34, which makes
each tap's enable OR a kit cell.

No finished layout of either level exists on the build machine now, and
no finished layout of the top carries the mends:

| Level | Last finished layout | Carries the mends | Its sign-off verdict | Layout now |
|---|---|---|---|---|
| Partition | tenth pass, third closure: final database after the repeater stage, flow of commit 0bde6bf, RTL of commit ddf0b28 (runs/tenth-pass-third-closure.rst); gone with its machine | yes | whole run, SIGNOFF FAIL: 23 checks pass, among them equiv, crossings, bench, gatesim, slack, drc and lvs; clocks fails (rx port register skew 124.4 ps against 100 at SS, five clock pins at TT up to 65.2 ps against 60); power and ir gave no verdict | laid out again from synthesis in the fifth closure with the flow of commit c85f199 (runs/tenth-pass-fifth-closure.rst): placement, tree stage (-22.3 ps, hold +0.95 ps) and global route (-71.8 ps, hold -18.4 ps on the routed estimate) and detailed route (no violation left after 12 iterations, 189 minutes) done; the change, swap, repeater and final stages, GDS and abstract are still to run |
| Top | fourth pass: flow of commits d5ed418 to 235daeb, RTL of commit 836e2ad (runs/fourth-full-pass.rst); gone with its machine | no: it has the ingress word loss, the power-up ring words, the reset crossings, the tx fields' change in a core reset and the counters' corruption | run without drc, SIGNOFF FAIL: lvs, routing, slack, electrical, ir and clocks among the failures | laid out again from synthesis in the fifth closure on the partition's early views, flow of commit 492d30d for its stages: global route done, no overflow, setup -0.00 ps and hold -52.3 ps on the routed estimate after the repairs; views, detailed route, final stage and GDS wait for the partition's final database |

Every change to a routed database is a stage of the Makefile (the change,
swap and repeater stages); no ECO script or metal patch stands outside
the flow.

Closed so far:

- The bench passes all its runs at both levels, including the tenth pass's
  placement loads, power-up ring and reset checks; coverage is at least 90%
  of lines and branches at both levels (CI).
- A ring read of an off port's active calendar page takes at most 14 ring
  cycles against the specification's 16 (`dr1_gates`).
- The four-state reset simulation applies the documented power-up and
  passes, and its self-test catches three planted faults.
- On the partition's last finished layout (above), the whole sign-off run
  passed lock, size, structure, design, bench, coverage, equiv, rtl,
  placement, drc, mutants, lvs, grid, electrical, parasitics, slack,
  corners, crossings (with the narrowed reset entries, which fail on the
  RTL before the mends), exceptions, constrained, sdc, routing and
  gatesim, and its 19 scan chains shifted on its final netlist. Those
  checks are to be run again on the new layout.

Open, each with its reason in [signoff/pending](signoff/pending):

- Both levels' final databases, GDS and whole sign-off runs on the mended
  RTL: the partition's new layout reached its detailed route and the top's global route in the fifth closure; the partition's chain from synthesis to its abstract took about 9 hours on this kind of machine in the fourth closure, more than a session, and two machines in a row came with an empty build cache.
- Partition: the clocks check (third closure's figures above), whose
  causes the change stage's rx branch step (CH-24) and the swap stage's
  clock driver swaps from 53 ps at TT now address, not yet on a final
  database; power and ir, which gave no verdict (patience is now 8).
- Clocks: insertion through a partition about 870 ps on the top's tree
  stage estimate against 595, hierarchy skew and tap spread (sixth pass).
- Top: the bank pairs' registers still stand at the band's ends, not in
  their pin channels; rx input hold buffers in the west channel (CH-13).
- The top's die area: within its goal on the floorplan, not yet measured by
  a sign-off run on a final top.
- `make signoff` from a clean checkout, `signoff run --release` and the
  1.0 tag: not done.

RTL freeze: the RTL was frozen at commit 836e2ad (CH-5 and CH-7). Changes
since, each with a failing test as its reason: commit 307e16d arms the bank
pair's read-and-write check at the first reset (CH-12), and the tenth
pass's mends (CH-17 to CH-23). One change since has no failing test, since
it changes no function: commit e82ff34 instantiates each tap's enable OR
as a kit cell, for the top's timing; the bench, coverage and mutant checks
pass on it.

## Tap arrivals and enables

On the sixth pass's top global route database at SS in func mode (the
project's clock reports, clock wires estimated on M5), the 19 taps arrive
between 505.9 ps (map and band taps) and 541.2 ps (partition taps), a
spread of 35.4 ps against 20. Every tap's enable meets setup (worst +70.3
ps, partition 7) and hold (worst +298.5 ps, band) in both modes, each
launched by its own enable register on the tap's ungated branch. The table
for every tap, corner and mode is in
[runs/sixth-full-pass.rst](runs/sixth-full-pass.rst).

## Targets and results

Figures name their pass; the tenth pass's come from the flow of commit
0cd5ca5 (the RTL of commit ddf0b28), its second closure's from the flow of
commit 0bde6bf, its third closure's top figures from the flow of commit
cf0b635, its fourth closure's from the flow of commit 492d30d (the fifth closure's stages repeat them exactly), the ninth pass's partition figures from the
flow of commit e7b2374, the eighth pass's from commit 3806270 and its
change stage of the commit after it, the
sixth pass's top figures from commit 6635075.

| Target | Limit | Measured | From |
|---|---|---|---|
| Throughput a port | 127.5 Gb/s | 127.5 Gb/s (client data 102.8 Gb/s); no word lost with a port's channels on contiguous blocks, unequal blocks or random slots near their full rate (tenth pass) | bench `workload` and `dr9_ceiling`, sign-off bench check |
| Read side, map read to egress input register | 5 cycles | 5 cycles | bench, every run |
| Setup at SS, partition | met at sign-off | met: +11.3 ps in both modes in the sign-off slack check on the repeater stage's final database (flow of commit 0bde6bf), in two whole runs | sign-off run, runs/tenth-pass-third-closure.rst |
| Hold at FF, partition | met at sign-off | met: +4.2 ps at FF in both modes in the same runs | sign-off run, runs/tenth-pass-third-closure.rst |
| Setup at SS, top | met at sign-off | -0.00 ps (TNS 0) on the routed estimate after global route's repairs, on the partition's early views (fourth closure, flow of commit 492d30d); -444.2 ps at sign-off (fourth pass) | runs/tenth-pass-fourth-closure.rst, runs/fourth-full-pass.rst |
| Hold at FF, top | met at sign-off | met on the global route estimate (sixth pass); -52.6 ps at sign-off (fourth pass) | runs/sixth-full-pass.rst, runs/fourth-full-pass.rst |
| Ports: rx input, tx output, ring | 900 ps, 470 ps, 4 ns | as in the SDCs, from the mean clock arrival | constraints/ |
| core_clk flops behind a gate | at least 80% | 89.1% inside the partition on its final database, 100% across the hierarchy (eighth pass) | clock reports, runs/eighth-pass.rst |
| SLVT share | at most 28% | partition 0.11% (390 cells, tenth pass's swap stage; the repeater stage's swap round took 13 more cells to a lower threshold); top 0% | swap stage report, runs/tenth-pass.rst |
| Tap spread | at most 20 ps | 31.3 ps on the top's tree stage estimate (490.4 to 521.7 ps, third closure); 23.5 ps (sixth pass); 45.9 ps routed (fourth pass) | top tree stage log, runs/tenth-pass-third-closure.rst, runs/fourth-full-pass.rst |
| Insertion, core_clk | at most 595 ps | partition 400.3 ps at SS on its final database; trunk 471.4 ps to a partition pin on the estimate (sixth pass) | clock report, trunk report, runs/sixth-full-pass.rst |
| Skew inside a partition | at most 80 ps | core_clk 74.0 ps at SS, 52.1 ps at FF; rx_clk 105.5 ps at SS, 87.4 ps at FF (eighth pass, final database); the sign-off clocks check reads 124.4 ps at SS across the rx port registers against its own 100 ps (third closure) | clock report, runs/eighth-pass.rst, runs/tenth-pass-third-closure.rst |
| Skew across the hierarchy | at most 100 ps | 538.5 ps at SS on the top's global route estimate composed with the partition's tree stage (sixth pass) | clock report, runs/sixth-full-pass.rst |
| Gate enables | met in both modes | partition 28 below zero at SS in func (-7.6 ps), hold met (eighth pass); top 19 met on the sixth pass's global route estimate | clock reports, runs/eighth-pass.rst |
| Partition starting utilization | 58% | 57.9% (27,478 um2 in a 375.41 x 126.36 um core, tenth pass's floorplan); 66% final (31,285 um2, the final stage after the repeater stage) | floorplan log, final stage report, runs/tenth-pass.rst |
| Top die area | at most 550,200 um2 | the tenth pass's top floorplan on the partition with the 64-word store: 396.576 x 1,387.260 um, 550,154 um2; no sign-off run on a final top has measured it yet | runs/eighth-pass.rst, runs/tenth-pass.rst |
| Partition cells | 200,000 planned | 143,745 synthesised (tenth pass, synthesis statistics; the sign-off size check was not run) | runs/tenth-pass.rst |
| Static IR drop | 2% top, 1% partition | top 1.62% VDD, 1.76% VSS with the revised grid on the sixth pass's placed top (estimate); partition 0.35% (sign-off ir, sixth pass) | scripts/grid_drop.tcl, runs/sixth-full-pass.rst |
| Scan chains | every chain shifts | the partition's 19 (49,986 flops) on its final netlist after the repeater stage; the top's 155 on the fourth pass's | scan shift runs, runs/tenth-pass-second-closure.rst |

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
| `make place-top`, `cts-top`, `route-top`, `final-top` | the top level: up to global routing on the early views of the partition's tree stage (`make early-port`); `views-top` then moves the partition instances onto the routed partition's abstract, and detailed routing and the final stage take the routed partition's views |
| `make eco-port`, `eco-top` | the change stage on a routed database: setup by threshold swap, the partition's rx input branch delayed towards the rx_clk mean, one tie cell a load, slew, sizing and hold repair on extracted parasitics, a repeater on each long net over the slew limit or within 20 ps of it, every signal wire routed again |
| `make swap-port`, `swap-top` | the swap stage: clock pin slew at TT and the last setup and slew misses by threshold swap (to SLVT), no wire changed |
| `make fix-port`, `fix-top` | the repeater stage: where the change stage's route left a net over the slew limit or within 20 ps of it, a repeater on it, every wire routed again inside its guides, and a threshold swap round; with no such net, the swap stage's database as it is; the final stage starts from it (`FINAL_FROM` in the Makefile) |
| `make views` | the hand-off views of both levels from their final databases, each Liberty file in a session of its own corner, checked by `flow/views_check.py` |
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

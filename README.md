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

Nothing is signed off. This is the sixth full pass
([runs/sixth-full-pass.rst](runs/sixth-full-pass.rst)). Both levels were
built again from synthesis on the RTL of commit 307e16d: the partition by
the flow of commit 7375779 (its stages read the same content from commit
243cce7 on, apart from lines that act only at the top), the top's tree and
global route stages by the flow of commit 6635075: the partition to its routed and final databases,
GDS, views and a full sign-off run with `--record`, and the top through
global routing. The top's detailed route of the sixth pass was stopped by the kernel for
memory; the seventh pass
([runs/seventh-pass.rst](runs/seventh-pass.rst)) routed it again as the
machine's largest job, with trials beside it at a lower priority, and at its landing the route was in iteration 26 with
518 violations after iteration 25, with no routed database written yet. The top's routed,
final and sign-off figures below are therefore still the fourth pass's
([runs/fourth-full-pass.rst](runs/fourth-full-pass.rst)). Later commits
change the top's power grid and bump points (built into the sixth pass's
placed top), the sign-off targets' flags, documents and records; they do
not touch the partition's stages. The die outline from the partitions'
starting utilization is 351.65 x 1,231.74 um.

The seventh pass's trials, on branch `exp-clock` and not yet in the chain:
the partition's tree stage with a gate threshold of four and its mixed
leaf buffers padded at their registers reads core_clk skew 61.4 ps at SS
(116.3 ps in the sixth pass's tree stage), rx_clk skew 79.3 ps, gated share
89.1% and a partition die that puts the top's outline inside its goal
(about 424,370 um2); the change stage, routed again inside its guides,
routes the partition to zero violations in 76 minutes, but its repair does
not survive the new route (setup -147.0 ps, hold -8.3 ps); and a repair
by threshold swap and size alone, which adds no cell and so needs no new
route, takes the routed partition's setup from -105.1 to -33.3 ps
(4 endpoints) on its extraction.

RTL freeze: the RTL was frozen at commit 836e2ad (CH-5 and CH-7). One change
since, with a failing test as its reason: commit 307e16d arms the bank
pair's read-and-write check at the first reset (CH-12).

Closed so far:

- The bench passes all its runs at both levels, coverage is 99% of lines
  and branches at both levels (now in CI), and the top's mutant survivor
  (an egress byte held across an odd number of cycles) is killed; the five
  mutants left change no output or can't be seen, with the reasons in
  doc/verification.rst.
- A ring read of an off port's active calendar page takes at most 14 ring
  cycles against the specification's 16 (`dr1_gates`).
- The partition's tree has every local gate at one level, as a leaf at its
  registers (CH-9): on its final database insertion 400.3 ps and skew
  139.3 ps at SS (893.8 and 413.0 ps in the fifth pass), 235.1 and 77.8 ps
  at FF, and its gate enables meet hold at FF.
- The partition routes to convergence with one M2 short left (6,526
  violations in the fifth pass's capped route). Its full sign-off run with
  `--record` (runs/signoff.csv) passes every check but slack, clocks and
  electrical, which stay open: routing, drc, lvs, rtl, mutants, gatesim,
  power (44.96 mW) and ir (0.35%) among them.
- The partition's sign-off timing: setup -105.1 ps at SS (484 endpoints;
  -435.9 ps in the fifth pass), hold -7.2 ps at FF (11 endpoints; -209.5 ps),
  no shift-mode setup miss, no pulse-width miss.
- The partition's scan chains shift on its final netlist (19 of 19).
- The size check passes at 118,470 cells against the corrected plan of
  200,000; its pending row is gone.
- The top's hold repair needs 8,571 buffers at global route (30,017 in the
  fifth pass), with hold met on the routed estimate and no overflow.
- The top's grid is derived in the specification and checked on the placed
  top that the flow built with it: 1.62% on VDD and 1.76% on VSS (6.57% and
  5.85% with the fifth pass's grid), by `scripts/grid_drop.tcl`.
- Hand-off views are built by `make views`, and doc/integration.rst is
  written.

Open, each with its reason in [signoff/pending](signoff/pending):

- Clocks: partition skew 139.3 ps against 80 at SS, insertion through a
  partition about 870 ps on the top's tree stage estimate against 595,
  hierarchy skew and tap spread (23.5 ps on the estimate against 20). The
  trunk takes 471.4 ps from the south pin to a partition pin on its
  estimate (budget 340 ps).
- The change stage is outside the chain: the sixth pass's version fails in
  its detailed route; the seventh pass's trial routes but loses its repair
  (the clock tree is routed again under it), so the final stage starts
  from the routed database.
- Partition: 812 pins over the slew limit at SS, 53 gate enables that miss
  setup by up to 26.7 ps (all launched by the core reset register), gated
  share 77.0% inside the partition (100% across the hierarchy).
- Top: rx input hold still takes 6,576 hold buffers in the west channel
  (CH-13), the 128-bit buses are not yet routed over the stacks, and the
  top's detailed route, final stage, sign-off, flat timing, clock reports on
  its final database and scan shift are the fourth pass's.
- The top's die area (433,139 um2) is over its goal of 424,400 um2: the
  8-register clock-gate threshold added 462 um2 of enable multiplexers to
  the partition. The seventh pass's trial with a threshold of four fits
  the goal; it is not yet in the chain.
- `make signoff` from a clean checkout, `signoff run --release` and the
  1.0 tag: not done. A full run of both levels takes about six hours after
  the top's route, which has not ended.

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

Figures name their pass; the sixth pass's partition figures come from the
flow of commit 7375779 and its top figures from commit 6635075.

| Target | Limit | Measured | From |
|---|---|---|---|
| Throughput a port | 127.5 Gb/s | 127.5 Gb/s (client data 102.8 Gb/s) | bench `workload`, sign-off bench check |
| Read side, map read to egress input register | 5 cycles | 5 cycles | bench, every run |
| Setup at SS, partition | met at sign-off | -105.1 ps (484 endpoints, 12.0 ns), sixth pass | sign-off run, runs/sixth-full-pass.rst |
| Hold at FF, partition | met at sign-off | -7.2 ps (11 endpoints), sixth pass | sign-off run, runs/sixth-full-pass.rst |
| Setup at SS, top | met at sign-off | global route estimate -131.5 ps (sixth pass); -444.2 ps at sign-off (fourth pass) | runs/sixth-full-pass.rst, runs/fourth-full-pass.rst |
| Hold at FF, top | met at sign-off | met on the global route estimate (sixth pass); -52.6 ps at sign-off (fourth pass) | runs/sixth-full-pass.rst, runs/fourth-full-pass.rst |
| Ports: rx input, tx output, ring | 900 ps, 470 ps, 4 ns | as in the SDCs, from the mean clock arrival | constraints/ |
| core_clk flops behind a gate | at least 80% | 77.0% inside the partition, 100% across the hierarchy (sixth pass); 89.1% inside on the seventh pass's trial | clock reports, runs/sixth-full-pass.rst |
| SLVT share | at most 28% | 0% at both levels | clock reports |
| Tap spread | at most 20 ps | 23.5 ps on the top's tree stage estimate (sixth pass); 45.9 ps routed (fourth pass) | top tree stage log, runs/fourth-full-pass.rst |
| Insertion, core_clk | at most 595 ps | partition 400.3 ps at SS on its final database; trunk 471.4 ps to a partition pin on the estimate (sixth pass) | clock report, trunk report, runs/sixth-full-pass.rst |
| Skew inside a partition | at most 80 ps | 139.3 ps at SS, 77.8 ps at FF (sixth pass); 61.4 ps at SS on the seventh pass's tree stage trial, not in the chain | clock report, runs/sixth-full-pass.rst |
| Skew across the hierarchy | at most 100 ps | 538.5 ps at SS on the top's global route estimate composed with the partition's tree stage (sixth pass) | clock report, runs/sixth-full-pass.rst |
| Gate enables | met in both modes | partition 53 below zero at SS (-26.7 ps), hold met; top 19 met on the global route estimate | clock reports, runs/sixth-full-pass.rst |
| Partition starting utilization | 58% | 57.8% (20,431 um2 in a 35,335 um2 core), 64% final (sixth pass) | runs/sixth-full-pass.rst |
| Top die area | at most 424,400 um2 | 433,139 um2 (351.65 x 1,231.74 um, sixth pass); about 424,370 um2 from the seventh pass's trial partition | top floorplan log |
| Partition cells | 200,000 planned | 118,470 synthesised (sign-off size check) | sign-off run, sixth pass |
| Static IR drop | 2% top, 1% partition | top 1.62% VDD, 1.76% VSS with the revised grid on the sixth pass's placed top (estimate); partition 0.35% (sign-off ir, sixth pass) | scripts/grid_drop.tcl, runs/sixth-full-pass.rst |
| Scan chains | every chain shifts | the partition's 19 on its sixth-pass final netlist; the top's 155 on the fourth pass's | scan shift runs |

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
| `make eco-port`, `eco-top` | the change stage on a routed database: one tie cell a load, slew, setup and hold repair on extracted parasitics, the changed nets routed again (in the chain once its detailed route works: `FINAL_FROM` in the Makefile) |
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

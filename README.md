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

Nothing is signed off. This is the ninth pass
([runs/ninth-pass.rst](runs/ninth-pass.rst)), built by the flow of commit
e7b2374: the partition's change stage now writes its routed database
before any extraction, which had dropped the router's patch wires, and a
new swap stage mends the last setup misses by SLVT swap and the clock pin
slew by threshold swap, with no wire changed. On the partition's new final
database the sign-off run passes routing, drc, lvs and setup and hold in
every mode and corner in substance: those four report FAIL only because
the run read the pending rows for them, now removed, before they passed.
electrical (2 slew pins at SS, 16 at FF) and clocks (one clock pin at
75.2 ps against 60 at TT) stay open; power (42.48 mW) and ir pass, and the
run rewrote the partition's rows of runs/signoff.csv. The top was not built again this pass:
its figures are the eighth pass's global route
([runs/eighth-pass.rst](runs/eighth-pass.rst)) and the fourth pass's routed,
final and sign-off runs ([runs/fourth-full-pass.rst](runs/fourth-full-pass.rst)).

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
  registers (CH-9): on its eighth-pass final database core_clk insertion
  405.5 ps and skew 74.0 ps at SS, 245.1 and 52.1 ps at FF (skew 413.0 ps
  in the fifth pass); gated share 89.1%; its gate enables meet hold.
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

- Partition sign-off (ninth pass): electrical and clocks open as above.
  rx_clk skew 105.5 ps at SS against 80 (eighth pass's clock report; the
  report was not run on the ninth pass's database).
- Clocks: insertion through a
  partition about 870 ps on the top's tree stage estimate against 595,
  hierarchy skew and tap spread (23.5 ps on the estimate against 20). The
  trunk takes 471.4 ps from the south pin to a partition pin on its
  estimate (budget 340 ps).
- Top: rx input hold takes 8,272 hold buffers in the west channel at the
  eighth pass's global route (6,576 in the sixth)
  (CH-13), the 128-bit buses are not yet routed over the stacks, and the
  top's detailed route, final stage, sign-off, flat timing, clock reports on
  its final database and scan shift are the fourth pass's.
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

Figures name their pass; the ninth pass's partition figures come from the
flow of commit e7b2374, the eighth pass's from commit 3806270 and its
change stage of the commit after it, the
sixth pass's top figures from commit 6635075.

| Target | Limit | Measured | From |
|---|---|---|---|
| Throughput a port | 127.5 Gb/s | 127.5 Gb/s (client data 102.8 Gb/s) | bench `workload`, sign-off bench check |
| Read side, map read to egress input register | 5 cycles | 5 cycles | bench, every run |
| Setup at SS, partition | met at sign-off | met, worst +6.2 ps in func (ninth pass, commit e7b2374) | sign-off run, runs/ninth-pass.rst |
| Hold at FF, partition | met at sign-off | met in every mode and corner, worst +1.0 ps (ninth pass) | sign-off run, runs/ninth-pass.rst |
| Setup at SS, top | met at sign-off | global route estimate -131.5 ps (sixth pass); -444.2 ps at sign-off (fourth pass) | runs/sixth-full-pass.rst, runs/fourth-full-pass.rst |
| Hold at FF, top | met at sign-off | met on the global route estimate (sixth pass); -52.6 ps at sign-off (fourth pass) | runs/sixth-full-pass.rst, runs/fourth-full-pass.rst |
| Ports: rx input, tx output, ring | 900 ps, 470 ps, 4 ns | as in the SDCs, from the mean clock arrival | constraints/ |
| core_clk flops behind a gate | at least 80% | 89.1% inside the partition on its final database, 100% across the hierarchy (eighth pass) | clock reports, runs/eighth-pass.rst |
| SLVT share | at most 28% | partition 0.09% (241 cells, ninth pass's swap stage); top 0% | swap stage report, runs/ninth-pass.rst |
| Tap spread | at most 20 ps | 23.5 ps on the top's tree stage estimate (sixth pass); 45.9 ps routed (fourth pass) | top tree stage log, runs/fourth-full-pass.rst |
| Insertion, core_clk | at most 595 ps | partition 400.3 ps at SS on its final database; trunk 471.4 ps to a partition pin on the estimate (sixth pass) | clock report, trunk report, runs/sixth-full-pass.rst |
| Skew inside a partition | at most 80 ps | core_clk 74.0 ps at SS, 52.1 ps at FF; rx_clk 105.5 ps at SS, 87.4 ps at FF (eighth pass, final database) | clock report, runs/eighth-pass.rst |
| Skew across the hierarchy | at most 100 ps | 538.5 ps at SS on the top's global route estimate composed with the partition's tree stage (sixth pass) | clock report, runs/sixth-full-pass.rst |
| Gate enables | met in both modes | partition 28 below zero at SS in func (-7.6 ps), hold met (eighth pass); top 19 met on the sixth pass's global route estimate | clock reports, runs/eighth-pass.rst |
| Partition starting utilization | 58% | 58.0% (19,967 um2 in a 34,436 um2 core), 66% final (eighth pass) | runs/eighth-pass.rst |
| Top die area | at most 424,400 um2 | 424,370 um2 (348.192 x 1,218.780 um, eighth pass) | top floorplan log, runs/eighth-pass.rst |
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
| `make eco-port`, `eco-top` | the change stage on a routed database: setup by threshold swap, one tie cell a load, slew, sizing and hold repair on extracted parasitics, every signal wire routed again |
| `make swap-port`, `swap-top` | the swap stage: clock pin slew at TT and the last setup and slew misses by threshold swap (to SLVT), no wire changed; the final stage starts from it (`FINAL_FROM` in the Makefile) |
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

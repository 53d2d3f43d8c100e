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

The GDS of both levels, M2 to M7: [top](runs/oduxc_final.png), [partition](runs/oduxc_port_final.png).

The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review of the plan
in [doc/design_review.rst](doc/design_review.rst), and the run records in
[runs/](runs/).

## Status

This is the third full pass. It keeps the RTL (frozen, see below) and the
placements of the second pass, rebuilds both levels from their tree stages,
routes both with capped detailed routing, writes both final databases,
SPEFs and GDS (the top's merged with the partition's) and the partition's
views, and runs the sign-off command on both levels for the first time.
Figures name the run record that gave them
([runs/third-full-pass.rst](runs/third-full-pass.rst)). They come from the
databases that the flow built from commit 72891e5 up to the commit before
d362045, whose global route fix (CH-10) has not been rerouted yet, and from
the runs on those databases up to this README's commit. `make ci` last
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
- Both levels have a routed database, a final database, SPEF and GDS.
- In the sign-off runs on the final databases, these checks pass at both
  levels: lock, design, bench, coverage, structure, crossings, equiv, rtl,
  placement, grid, antenna, corners; at the partition also macros, sdc,
  constrained and exceptions; at the top also size and gatesim.
- The partition's 19 scan chains shift on its final netlist.
- Gated share of core_clk registers 89.1% in the partition and 98.8% at the
  top (at least 80%), SLVT share 0%, rx_clk insertion and skew within limits,
  and the top's 19 gate enables meet setup and hold in func mode, on the
  final databases.

Open, each with its reason in [signoff/pending](signoff/pending):

- Open nets: the global route stage's hold buffers drive 5,523 nets in the
  partition and 14,382 at the top that detailed routing never routed,
  because incremental global routing was started after the repair. The
  stage is fixed (CH-10), and both levels are to be routed again from it.
- Detailed routing is capped and leaves 11,990 violations in the partition
  (5,355 in one crowded square of clock buffers, CH-9) and 12,516 at the top.
- Partition timing on extracted parasitics: setup -183.0 ps, hold -192.2 ps,
  partition skew 359 ps, from clock wires that detour in the crowded square
  (CH-9).
- Top timing: setup -248.8 ps, with the SRAM clock pins 170 ps before the
  padded register tree (CH-11); hold -62.8 ps; insertion through a
  partition 1,472 ps against 595 ps; tap spread 48.1 ps against 20 ps.
- Shared tie cells drive up to 149 loads (5.4 ns of slew). The change stage
  (`make eco-port`, `eco-top`) separates them and repaired setup and hold on
  extracted parasitics, but did not finish at either level.
- The top's power and IR are not measured: the run's workload programmed
  the slice on a 2 ns ring_clk, which the power check does not allow; the
  workload now programs at 8 ns for the power check, not run again yet.
- Flat timing ran in func mode at SS and FF (hierarchy skew 736.9 ps at SS,
  core_clk hold -821 ps at SS, path not read); the top's scan shift simulation did not
  finish; the top's sign-off run was stopped for memory (36 GB) and some of
  the partition's checks had not finished when the pass landed (see
  signoff/pending).
- The partition is 100,290 cells in synthesis, buffers and ties aside,
  above the 72,000 that the size check allows for its planned 48,000,
  because its storage is all flip-flops (runs/first-synthesis.rst).

## Targets and results

| Target | Limit | Measured | From |
|---|---|---|---|
| Throughput a port | 127.5 Gb/s | 127.5 Gb/s (client data 102.8 Gb/s) | bench `workload`, signoff bench check |
| Read side, map read to egress input register | 5 cycles | 5 cycles | bench, every run |
| Setup at SS, partition | met at sign-off | -183.0 ps at sign-off (2,887 endpoints); -39.8 ps after the tree | sign-off run, runs/third-full-pass.rst |
| Setup at SS, top | met at sign-off | -248.8 ps at sign-off (836 endpoints); -130.7 ps after repair at global route | sign-off run, runs/third-full-pass.rst |
| Hold at FF | met at sign-off | partition -192.2 ps, top -62.8 ps at sign-off | sign-off runs, runs/third-full-pass.rst |
| Setup uncertainty | 3% of each period | 28.24, 60, 240 ps in the SDCs | constraints/ |
| Hold uncertainty | 8 ps | 8 ps in the SDCs | constraints/ |
| Ports: rx input, tx output, ring | 900 ps, 470 ps, 4 ns | as in the SDCs, from the mean clock arrival | early sign-off runs |
| core_clk flops behind a gate | at least 80% | 89.1% partition, 98.8% top | clock reports on the final databases |
| SLVT share | at most 28% | 0% at both levels (LVT 11.8% partition, 10.3% top) | clock reports on the final databases |
| Tap spread | at most 20 ps | 48.1 ps at SS, 77.4 ps at FF | clock report on the final database |
| Insertion, core_clk | at most 595 ps | 1,472.1 ps through a partition at SS (844.2 ps inside it), 1,232.6 ps to the top's registers and SRAM pins | clock reports on the final databases |
| Skew inside a partition | at most 80 ps | 359.2 ps at SS, 296.2 ps at FF | clock report on the final database |
| Skew across the hierarchy, enable slack | 100 ps, met | hierarchy 736.9 ps at SS, 573.1 ps at FF (flat timing, func mode); partition enables -173.8 ps, top enables +23.8 ps at SS | flat timing and clock reports on the final databases |
| Partition starting utilization | 58% | 58.2%, 58% after placement, 67% after the tree, 68% final | runs/third-full-pass.rst |
| Top channels | at most 10 um | 9.4 to 9.9 um | top floorplan script and check |
| Outline | about 1 to 3.5 | 348.19 x 1,218.78 um (3.50) | top floorplan |
| Partition cells | 48,000 planned, 72,000 allowed | 100,290 synthesised, buffers and ties aside (sign-off size check); 126,715 after the tree | sign-off run, runs/third-full-pass.rst |
| Top's own cells | 17,000 planned, 51,000 allowed | 18,557 | runs/first-synthesis.rst |
| Static IR drop | 3% per rail (2% top, 1% partition) | not measured: the top's power check has no workload power (ring_clk period), and the partition's had not finished | sign-off runs |
| Scan chains | every chain shifts | 19 of 19 on the partition's final netlist; the top's 155 on the second pass's placed netlists (its final run did not finish) | runs/third-full-pass.rst, runs/second-full-pass.rst |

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
| `make eco-port`, `eco-top` | the change stage on a routed database: one tie cell a load, slew, setup and hold repair on extracted parasitics, the changed nets routed again (not in the chain to the final stages yet) |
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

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

![Top level after global routing, fourth pass: partitions and SRAMs grey, band cells by unit](runs/oduxc_groute.png)

The GDS of both levels, M2 to M7: [top](runs/oduxc_final.png), [partition](runs/oduxc_port_final.png).

The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review of the plan
in [doc/design_review.rst](doc/design_review.rst), and the run records in
[runs/](runs/).

## Status

This is the fourth full pass. It keeps the frozen RTL and the placement
scripts, rebuilds the partition from its tree stage with its small gated
trees collapsed and its early gates padded (CH-9), routes it again with the
global route stage that routes its hold buffers (CH-10) and separates the
shared tie cells, and writes its final database, SPEF, GDS and views. The
top is rebuilt from its scan stage on the partition's new early views, with
its SRAM clock pins padded (CH-11) and a buffer at each pass-through port,
up to global routing (130 minutes, 75 of them in the closing incremental
global route); its detailed routing, final stage and sign-off run are left
for the next session. Figures name the run record that gave them
([runs/fourth-full-pass.rst](runs/fourth-full-pass.rst) for the partition
and the top up to global routing,
[runs/third-full-pass.rst](runs/third-full-pass.rst) for the top's routed
and final figures). The partition's figures come from the databases that
the flow built at commit d5ed418, the top's up to global routing from the
flow at 6e1ed2a (the flow is unchanged since), and the top's final figures
from the third pass's databases. `make ci` last passed on a clean
clone at the end of the second pass, and in CI at the end of the third.

RTL freeze: the RTL is frozen at commit 836e2ad (CH-5 and CH-7), the last
RTL change. The die outline that the partitions' 58% starting utilization
gives is 348.19 um wide and 1,218.78 um tall. From here on an RTL change
needs a reason from a report, a review or a failing test.

Closed so far:

- The RTL of the partition and the top passes all 24 bench runs at the top
  and at the partition, and the sign-off command's coverage and mutant checks
  pass at both levels on the frozen RTL.
- `CHANNELS` is 16, set from the first synthesis at 32 and 16 channels.
- The partition has a routed database without open nets, a final database,
  SPEF, GDS and views of this pass; the top has the third pass's routed and
  final databases and GDS, and this pass's global route database.
- In the third pass's sign-off runs on the final databases, these checks
  pass at both levels: lock, design, bench, coverage, structure, crossings,
  equiv, rtl, placement, grid, antenna, corners; at the partition also
  macros, sdc, constrained and exceptions; at the top also size and gatesim.
- The scan chains shift: the top's 155 (Verilator, two seeds) on the third
  pass's final netlists, the partition's 19 on its final netlists of the
  third pass and of this pass (see the run record for this pass's run).
- Gated share of core_clk registers 89.1% in the partition and 98.8% at the
  top (at least 80%), SLVT share 0%, rx_clk insertion and skew within
  limits in the partition.

Open, each with its reason in [signoff/pending](signoff/pending):

- The partition's detailed routing is capped after iteration 3 and leaves
  2,773 violations (11,990 in the third pass); sign-off finds 225 shorts in
  its lvs check and 224 deck marks in the sampled windows (633 before).
- Partition clock pins: 6,574 over the 60 ps slew limit at TT (worst
  196.8 ps), on the nets that the collapsed gates drive directly, and port
  registers up to 65.9 ps from their mean (47 ps allowed).
- Partition timing on extracted parasitics: setup -188.7 ps (TNS -21.3 ns,
  against -130.4 ns in the third pass), hold -91.9 ps, skew 224.3 ps at SS
  and insertion 712.9 ps. The gate padding was sized on the tree stage's
  clock estimate, and the routed clock added 146 ps of insertion, more on
  the large trees; the worst setup path runs through nets that detailed
  routing lengthened. The change stage that repairs on extracted parasitics
  (`make eco-port`) has not finished at either level.
- The top is not yet routed in this pass. Its third-pass figures: setup
  -248.8 ps, hold -62.8 ps, insertion through a partition 1,472 ps against
  595 ps, tap spread 48.1 ps against 20 ps. At this pass's global route
  stage: setup -136.6 ps (resets into the partitions), hold -72.1 ps.
- Power and IR are not measured at either level in a finished run.
- Flat timing ran in func mode at SS and FF on the third pass's final
  netlists (hierarchy skew 736.9 ps at SS); shift mode not run.
- The partition is 100,290 cells in synthesis, buffers and ties aside,
  above the 72,000 that the size check allows for its planned 48,000,
  because its storage is all flip-flops (runs/first-synthesis.rst).

## Targets and results

| Target | Limit | Measured | From |
|---|---|---|---|
| Throughput a port | 127.5 Gb/s | 127.5 Gb/s (client data 102.8 Gb/s) | bench `workload`, signoff bench check |
| Read side, map read to egress input register | 5 cycles | 5 cycles | bench, every run |
| Setup at SS, partition | met at sign-off | -188.7 ps on the final database (TNS -21.3 ns), fourth pass; -183.0 ps at the third pass's sign-off | final timing report, runs/fourth-full-pass.rst |
| Setup at SS, top | met at sign-off | -248.8 ps at the third pass's sign-off (836 endpoints); -136.6 ps after repair at this pass's global route | sign-off run, runs/third-full-pass.rst; runs/fourth-full-pass.rst |
| Hold at FF | met at sign-off | partition -91.9 ps on its final database (fourth pass); top -62.8 ps at the third pass's sign-off | runs/fourth-full-pass.rst, runs/third-full-pass.rst |
| Setup uncertainty | 3% of each period | 28.24, 60, 240 ps in the SDCs | constraints/ |
| Hold uncertainty | 8 ps | 8 ps in the SDCs | constraints/ |
| Ports: rx input, tx output, ring | 900 ps, 470 ps, 4 ns | as in the SDCs, from the mean clock arrival | early sign-off runs |
| core_clk flops behind a gate | at least 80% | 89.1% partition, 98.8% top | clock reports on the final databases |
| SLVT share | at most 28% | 0% at both levels (LVT 11.8% partition, 10.3% top) | clock reports on the final databases |
| Tap spread | at most 20 ps | 48.1 ps at SS, 77.4 ps at FF on the third pass's final database; 27.5 ps on this pass's tree stage estimate | clock report, runs/third-full-pass.rst; top tree stage log, runs/fourth-full-pass.rst |
| Insertion, core_clk | at most 595 ps | partition 712.9 ps at SS, 472.8 ps at FF (fourth pass); through a partition at the top 1,472.1 ps at SS, 1,232.6 ps to the top's registers and SRAM pins (third pass) | clock reports on the final databases, runs/fourth-full-pass.rst, runs/third-full-pass.rst |
| Skew inside a partition | at most 80 ps | 224.3 ps at SS, 189.8 ps at FF (fourth pass; 74.4 ps on the tree stage's estimate) | clock reports, runs/fourth-full-pass.rst |
| Skew across the hierarchy, enable slack | 100 ps, met | hierarchy 736.9 ps at SS, 573.1 ps at FF (flat timing, func mode, third pass); partition enables -31.6 ps at SS (62 of 2,104, fourth pass), top enables +23.8 ps at SS (third pass) | flat timing and clock reports on the final databases |
| Partition starting utilization | 58% | 58.2%, 58% after placement, 62% after the tree, 63% final (fourth pass) | runs/fourth-full-pass.rst |
| Top channels | at most 10 um | 9.4 to 9.9 um | top floorplan script and check |
| Outline | about 1 to 3.5 | 348.19 x 1,218.78 um (3.50) | top floorplan |
| Partition cells | 48,000 planned, 72,000 allowed | 100,290 synthesised, buffers and ties aside (sign-off size check); 122,196 after the tree (fourth pass) | sign-off run, runs/third-full-pass.rst, runs/fourth-full-pass.rst |
| Top's own cells | 17,000 planned, 51,000 allowed | 18,557 | runs/first-synthesis.rst |
| Static IR drop | 3% per rail (2% top, 1% partition) | not measured: the top's power check has no workload power (ring_clk period), and the partition's had not finished | sign-off runs |
| Scan chains | every chain shifts | the top's 155 on the third pass's final netlists (Verilator, seeds 1 and 2); the partition's 19 on its final netlists | runs/fourth-full-pass.rst |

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

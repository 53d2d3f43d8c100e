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

![Placed top level](runs/oduxc_place.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the review of the plan
in [doc/design_review.rst](doc/design_review.rst), and the run records in
[runs/](runs/).

## Status

This is the trial netlist: the full-size RTL at 16 channels, its
self-checking bench, the constraints of both modes, and both levels placed on
their designed floorplans. Nothing is signed off yet. The figures below come
from the runs of this landing up to commit 41a5ffb; each names the run in
[runs/](runs/) or the check that made it. `make ci` passed on a clean clone
of commit 9b0e6bc in 45 minutes; after it only records, the pending list and
the top's functional scan-port exception changed, and the top's early
sign-off run passed again with that exception.

Closed in this landing:

- The RTL of the partition and the top passes all twelve bench runs on the
  RTL and on the RTL as Yosys reads it, including the sustained workload at
  127.5 Gb/s a port and a run for each finding of the design review.
- `CHANNELS` is 16, set from the first synthesis at 32 and 16 channels.
- Both levels pass the early sign-off run (lock, sdc, constrained,
  exceptions, taps) in both modes, the four-state reset simulation passes,
  and the partition passes the floorplan and scan check at global placement.
- The partition is placed with setup within 8 ps at the slow corner.

Open, each with its reason in [signoff/pending](signoff/pending):

- The partition is 111,351 cells after synthesis, above the 72,000 that the
  size check allows for its planned 48,000, because all of its storage is
  flip-flops (runs/first-synthesis.rst).
- The top placement is not closed (WNS -1,172 ps at SS). Its worst path is the
  map select, now in stage 1 behind the SRAM's output; the next step splits
  it across stages 1 and 2 (runs/top-placement.rst). The partition's constant
  outputs (spare header bits, channel bits above 15) leave unconstrained
  endpoints at the top once its timing view is read.
- The mutant check is short of its bar over all modules; control logic
  passes.
- The scan enable and the asynchronous reset inputs have no buffer tree yet.
- Reading an active calendar page of a partition whose port is off can take
  about 50 ring cycles, against the 16 that the interface specification
  gives (found by the bench's author; no run checks it yet).
- Clock trees, routing, GDS, hand-off views, IR drop and the full sign-off
  run have not been built; the clock trunk and the gate enable rule of the
  second review (SR-4) exist only in the specification.

## Targets and results

| Target | Limit | Measured | From |
|---|---|---|---|
| Throughput a port | 127.5 Gb/s | 127.5 Gb/s (client data 102.8 Gb/s) | bench `workload`, signoff bench check |
| Read side, map read to egress input register | 5 cycles | 5 cycles | bench, every run |
| Setup at SS, partition, placed | about -47 ps at this stage | -8.0 ps, TNS -34 ps | runs/partition-placement.rst |
| Setup at SS, top, placed | about -47 ps at this stage | -1,172 ps, TNS -747 ns (not closed) | runs/top-placement.rst |
| Setup uncertainty | 3% of each period | 28.24, 60, 240 ps in the SDCs | constraints/ |
| Hold uncertainty | 8 ps | 8 ps in the SDCs | constraints/ |
| Ports: rx input, tx output, ring | 900 ps, 470 ps, 4 ns | as in the SDCs, from the mean clock arrival | early sign-off runs |
| core_clk flops behind a gate | at least 80% | 89.1% partition, 98.8% top | synthesis and scan reports |
| SLVT share | at most 28% | 0% (RVT 67%, LVT 33% in the partition) | runs/partition-placement.rst |
| Partition starting utilization | 58% | 58.2% | floorplan check at global placement |
| Top channels | at most 10 um | 9.4 to 9.9 um | top floorplan script and check |
| Outline | about 1 to 3.5 | 348.19 x 1,218.78 um (3.50) | top floorplan |
| Partition cells | 48,000 planned, 72,000 allowed | 111,351 | runs/first-synthesis.rst |
| Top's own cells | 17,000 planned, 51,000 allowed | 18,557 | runs/first-synthesis.rst |
| Insertion, skew, tap spread, enable slack | 595, 100/80, 20 ps, met | not built | clock trunk comes next |
| Static IR drop | 3% per rail (2% top, 1% partition) | not measured | |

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
| `make place-port` | the partition through synthesis, scan, floorplan, power grid and placement |
| `make place-top` | the top level, after the partition's abstract |
| `make reset-x` | the four-state reset simulation in Icarus and its self-test |
| `make check-floorplan-top` | the floorplan and scan check of the placed top |

Every stage writes its database, logs and reports under `build/LEVEL/` and is
redone when the content of its inputs changes. `build/` may be a link to a
cache folder.

The project needs these tools on the path: the sign-off command `signoff`
(version 1.6d), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, GNU make and Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

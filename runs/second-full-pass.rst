Second full pass
================

The second pass takes both levels again from synthesis, with the ring node's
pending flag registered (CH-5), the calendar lookup fix that it called for
(CH-7), and a new order of the scan chains. Timing is at SS on placement
parasitics unless a section says otherwise.

Partition placement: chain links across the partition
------------------------------------------------------

The first pass placed the partition at 58% and left it at 82% after its
tree, with 58,578 slew repair buffers. Tracing each repeater back to its
driver on that database showed that 15,540 of the 15,574 repaired nets were
driven by a scan flop with two loads, its functional load and the next flop
of its chain. Those nets spanned 106 to 249 um (10th to 90th percentile,
median 162 um), against at most 97 um for scan flop nets without repeaters.

The cause was in the stitch script. Global placement leaves every flop at
its own height, so the serpentine over exact row heights sorted each
clock domain's flops by y alone, and consecutive flops of a chain lay
anywhere across the 327 um width. The serpentine now runs over bands of
eight rows (2.16 um).

A first attempt that let repair size the scan flops up (SDFHx2 to SDFHx4)
was stopped after 22 minutes in slew repair: every resize of a scan flop
re-estimated the unbuffered scan enable net of 36,548 pins. It is not in
the flow.

================================= ============== ==============
build/oduxc_port/reports          first pass     second pass
================================= ============== ==============
slew repair buffers               58,578         140
cells after placement             169,714        111,323
area after placement (um2)        25,240         20,047
utilization after placement       73%            58%
WNS (ps)                          -8.0           -8.2
TNS (ps)                          -34            -135
================================= ============== ==============

Partition tree
--------------

The tree stage ran unchanged apart from default rules on the partition's
clock nets. From build/oduxc_port/reports/cts_timing.rpt and the project's
clock report on the tree database (``scripts/clock_reports.sh`` with
``CLOCK_PORT_DB=build/oduxc_port/cts.odb``, placement parasitics)::

    Design area 23751 um^2 69% utilization.
    worst slack max -20.82
    worst slack min -53.05
    PASS insertion_core_clk 577.1 ps (at most 595 ps), 31941 register clock pins
    FAIL partition_skew_core_clk 113.0 ps (at most 80 ps), earliest u_ingress_buffer.entry[1920]$_DFFE_PP_/CLK
    PASS gated_share_core_clk 89.1 % (at least 80 %), 28445 of 31941 core_clk flops
    FAIL enable_setup_slack_func -13.6 ps (at least 0 ps), 2104 enables, 26 below

The 284 ps that the first pass reported as the partition's skew came from
``report_clock_skew``, whose worst pair was a flop at full insertion
launching into a clock gate's own clock pin halfway up the tree. That is the
gate enable's check, not skew between registers. Among the registers the
spread is 113 ps at SS: 3,496 ungated registers at 520 to 568 ps and the
28,445 gated ones at 469 to 581 ps, with the earliest 5% below 513 ps.

Hold repair inserted 13,214 buffers, against 1,155 in the first pass, and
stopped at -53 ps. The chain links are short now, so a link between
registers on different branches of the tree is a hold path of one cell (for
example ``u_ingress_buffer.entry[1044]`` to ``rd_index[1]`` through one hold
buffer, 80 ps of skew at FF).

In shift mode the project's clock report fails ``clock_reach`` for every
register behind a clock gate: with ``scan_en`` held at 1 by case analysis,
OpenSTA passes no clock edge through the gate, so those registers get no
arrival. The sign-off command times them itself.

Partition global routing
------------------------

Global routing of the tree database with the first pass's reserves (30%
above M2, 50% on M2) again ran into its extra rounds. Two trial runs on the
same database, 4 threads, ``-allow_congestion``, compared reserves:

====================== ========= ======= ======= ======= ======= ===========
Reserve above M2, M2   Rounds    M2      M3      M4      M5      Overflow
====================== ========= ======= ======= ======= ======= ===========
15%, 35%               10        60.3%   51.8%   55.8%   13.7%   728
10%, 30%               20        58.1%   46.5%   53.7%   10.2%   0
5%, 30%                20        57.2%   43.4%   49.9%   8.0%    0
====================== ========= ======= ======= ======= ======= ===========

The horizontal layers carry the load, because the partition's data runs
from its west edge to its east edge, and M5 stays almost empty. The route
stage now reserves 10% above M2 and 30% on M2.

Top placement
-------------

The top was placed on the early views of the partition's tree stage. Its
first placement ended at WNS -1,797 ps on ``tx7_data[56]``. The port buffer
of that output stood at (246, 750) um, and its repeaters between (288, 467)
and (340, 56), while the partition pin and the die pin face each other at
y = 52 um across the 10 um edge channel. The port buffers of all eight
partitions had filled the edge channels, and placement spread them into the
band. Ports wired only to a partition pin are now left without a buffer at
the top; the partition's own port buffer drives them.

Top tree
--------

The top's tree stage ran twice on the second placement. The first run
ended at WNS -3,070 ps and hold -803 ps. Three faults showed in its paths:

- The script moved each tap's gate and the registers on the tap's free
  clock branch to the tap point after placement. The pending
  synchronizer's first stage moved, its second stage stayed, and the wire
  between them ran about 500 um unrepeated (-3,070 ps), because the long-wire
  repair ran before the move.
- The tap gates were ICGx1. Driving the root of a pair's tree of 261 sinks,
  they left leaf buffer inputs at 1.3 ns of slew, and a pair register's
  clock arrived at 1,781 ps (hold -803 ps).
- A partition's ``ring_clk`` pin saw 1,578 ps of slew: the tree builder was
  not asked to repair the clock nets' long wires at the top.

The second run takes the strongest gate (ICGx5) at every tap, moves every
cell of a tap's module with its gate, repeats long wires after the move, and
builds the trees with ``-repair_clock_nets``. The gates are locked before
the tree is built, so none is cloned. From build/oduxc/logs/cts.log and
build/oduxc/reports/cts_timing.rpt::

    Tap partition7  arrival 532.2 ps
    Tap pair7       arrival 539.0 ps
    Tap partition0  arrival 537.2 ps
    Tap pair0       arrival 552.3 ps
    Tap map1        arrival 523.1 ps
    Tap arrivals at SS: 523.1 to 552.3 ps, spread 29.3 ps
    worst slack max -425.62
    worst slack min -208.87

================================ ============== ==============
Top tree stage                   first run      second run
================================ ============== ==============
tap spread at SS                 46.4 ps        29.3 ps
WNS at SS                        -3,070 ps      -426 ps
worst hold                       -803 ps        -209 ps
hold buffers                     15,568 (limit) 15,568 (limit)
================================ ============== ==============

The padding of the band groups moves in steps of about 25 ps (a pair of
clock inverters), so the north pair taps end 15 ps past the partition taps
and the spread misses 20 ps. The worst setup paths are the raw
``rst_core_n`` to the taps' pending synchronizers (-346 ps) and the
partitions' ``ring_pending`` to the same synchronizers (-329 ps). Hold
repair again stopped at its buffer limit, with the worst paths from the
read data registers to the bank write registers (-209 ps at FF).

Routing
-------

Global routing of both levels ended without overflow. The partition's
setup repair on the routed estimate took it from -236 ps to -25 ps (one
endpoint, ``tx_data[82]``). Its hold repair on the routed estimate ran for
half an hour inside incremental global routing without finishing a pass,
so the stage now repairs hold on placement parasitics: 22,700 more hold
buffers (7.0% of area), worst hold -89 to -67 ps. At the top, hold repair
added 18,604 buffers and stopped at its limit (``RSZ-0060``), at -194 ps
on the routed estimate, and setup stood at -255 ps before repair.

The first detailed routing attempts stopped at once: fillers for the LVT
implant were missing (``DPL-0050``), and ``-top_routing_layer`` is refused
by this OpenROAD (``DRT-0510``). Routing is now two stages, and detailed
routing starts from ``groute.odb``. The new global routing stamps of both
levels were set by hand on the databases that the same commands wrote
before the split.

The partition's first detailed routing iteration took 25 minutes on 8
threads and left 85,533 violations, most on M2 (build/oduxc_port/logs/route.log)::

    [INFO DRT-0199]   Number of violations = 85533.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0   8824    539   4531    129   4587     70    189
    eolKeepOut           0  17730      0   5259      0   7118      0    303

The partition's detailed routing kept running after the landing, and its
violations fell slowly over the first nine iterations (about 10 minutes
each on 8 threads), mostly on M2:

========== ====== ====== ====== ===== ===== ===== ===== ===== =====
Iteration  0      1      2      3     4     5     6     7     8
========== ====== ====== ====== ===== ===== ===== ===== ===== =====
Violations 85,533 23,650 21,567 9,155 6,778 5,324 4,617 4,225 3,860
========== ====== ====== ====== ===== ===== ===== ===== ===== =====

The top's first iteration left 29,200 violations, and its second was at
80% with 13,405 at the end of the session. Neither level had finished detailed routing, so no GDS, routed
views, extraction, full sign-off run, flat timing or routed clock report
of this pass exists yet. The partition's global routing used M2 at 58% and
M4 at 54%, and its rows are full after hold repair and filling; the 35,900
hold buffers on scan links are the first thing to remove before the next
routing run.

The project's scan shift simulation passed through all 19 chains of the
partition's placed netlist of this pass, with the new chain order
(``scripts/scan_shift.sh``, build/scan_shift_place/oduxc_port)::

    19 chains, 34446 flops on chains, 34446 scan flops in the netlist, 6904 shift cycles, margin 64
    scan_shift: PASS (19 of 19 chains pass)

The top's 155 chains, through the partitions' chains, pass as well
(build/scan_shift_place/oduxc, on both levels' placed netlists)::

    155 chains, 279553 flops on chains, 279553 scan flops in the netlist, 24450 shift cycles, margin 64
    scan_shift: PASS (155 of 155 chains pass)

Crossings and netlist names
---------------------------

The sign-off command's crossings check could not read the top's tree
database at first. Yosys stopped on the netlist written from it, because a
padding inverter of the band groups and its output net shared the name
``clock_middle_pad_0``, and a buffer of the scan enable tree and its net
shared ``input_scan_en_net19835_tree_0_0``. The tree stages now name those
nets apart (``_clk`` and ``_out``), and their stamps follow
flow/fanout.tcl, which they source. To check CH-5 without a new tree run,
copies of both tree databases with those nets renamed were given to
``signoff run --only crossings`` through a configuration that differed from
the project's only in its database path:

================ ======================================================
Level            crossings check on the renamed tree database
================ ======================================================
oduxc_port       PASS, 7 of 7 items
oduxc            PASS, 7 of 7 items, once the top node's registered
                 pending flag is listed by its netlist name
                 (``gen_map_tap[0].u_tap_map.gen_pending.u_pending_sync.d``)
================ ======================================================

Both levels' current tree and routing databases still hold the clashing
names, so they must be rebuilt from the tree stage before any sign-off run
that reads their netlists.

The parts of ``make ci`` passed in separate runs on this pass's commits:
the sign-off command's lock, design, bench, coverage and mutant checks of
both levels, ``make reset-x``, ``make check-floorplan-port`` (17 of 17, and
the planted mirrored pin caught), and ``signoff run --early`` on the
partition's global placement and the top's netlist. ``make ci`` itself was
not run on a clean clone.

Next
----

The hold buffers come first: the chains are stitched at placement, before
the tree exists, so about 13,000 links join registers on different
branches. Ordering each chain by its registers' leaf clock nets after the
tree is built leaves most links within one branch. Detailed routing is
judged again after that, on a partition with room in its rows. At the top,
the raw ``rst_core_n`` and the partitions' ``ring_pending`` reach the taps'
pending synchronizers about 350 ps late, and the band groups need a finer
last padding step.

Fourth full pass
================

The fourth pass keeps the RTL and both placements' scripts and rebuilds the
partition from its tree stage and the top from its scan stage (the
partition's early views changed with its tree). It carries four changes
that the third pass's reports called for: the partition's small gated trees
are collapsed and its early gates padded (CH-9), the global route stage
starts incremental routing ahead of its hold repair (CH-10) and separates
the shared tie cells, the top pads each SRAM clock pin to the band register
target (CH-11), and the top buffers its pass-through ports at their pins.
Both levels reached their final databases and GDS: the partition in one
session, and the top, after its global route there, in the next, through a
new views stage onto the routed partition's abstract (CH-15) and a detailed
route capped after iteration 1. Both levels then ran the sign-off command
(the top's drc on its own), the clock reports, flat timing and the scan
shift. Timing is at SS on placement parasitics unless a section says
otherwise. Flow commits d5ed418 to 235daeb; flat timing with the script
of 2586e86.

Gated trees of the partition
----------------------------

On the third pass's tree database, 2,020 of the partition's 2,104 clock
gates drive at most 16 registers (960 drive four and 1,056 drive eight),
and the tree builder gave each a root buffer of the largest kind and one or
two leaf buffers: 6,060 clock buffers, 521 of them in the 25 um square at
x 275 to 300 um and y 50 to 75 um (CH-9). By the register arrivals at SS on
that database, the 77 gates with 250 registers or more fed their registers
about 120 ps before the free and small-gated ones (segmenter median 286 ps
against 405 ps).

Two trials, each on a copy of the third pass's placement:

=================================================== =========== ==========
Tree                                                Skew (ps)   Insertion
=================================================== =========== ==========
stock tree, third pass                              113.0       577.1
trees only on the root and the 87 larger nets       395.6       563.2
(``-clk_nets``; ``report_clock_latency``, both
corners mixed, so only a direction)
stock tree, small trees collapsed, early gates      76.2        572.5
padded (``flow/balance_gates.tcl``, adopted)
=================================================== =========== ==========

Skew and insertion are the project's clock report at SS on the tree stage
database (placement parasitics), but for the second row, which stopped
before its database was written. ``flow/balance_gates.tcl`` takes the small
trees' buffers out, sizes the 1,060 gates with more than four registers up
to ICGx2, and pads every gate whose registers arrive more than 10 ps before
the median of the free and collapsed registers with BUFx2 stages at its
clock pin, in two rounds (the second with the stage delay measured on the
first round's stages: 31.3 ps).

Partition stages
----------------

From ``build/oduxc_port/reports/cts_timing.rpt``, ``cts_cells.rpt``,
``global_route_timing.rpt``, ``final_timing.rpt``, the stage logs and the
clock reports:

======================================== ================ ================
Partition                                third pass       fourth pass
======================================== ================ ================
tree stage: cells, area                  126,715, 23,112  122,196, 21,294
                                         um2              um2 (62%)
tree stage: setup WNS, TNS               -39.8 ps,        -15.4 ps,
                                         -3.98 ns         -0.21 ns
tree stage: hold WNS, hold buffers       -2.6 ps, 4,337   -0.03 ps, 4,216
tree stage: clock buffers                8,244            2,184 and 1,671
                                                          pad stages
tree stage: skew, insertion (SS)         113.0, 577.1 ps  74.4, 567.3 ps
global route: setup before, after repair not kept, -105   -170.1, +0.004
global route: hold buffers               not kept         4,876 (+10 ps)
global route: overflow, minutes          0, 49.8          0, 34.7
detailed route: violations after         11,990           2,773
iterations 0 to 3                                         (76,516, 22,017,
                                                          19,733 before)
detailed route: minutes, open nets       104.3, 5,523     87.9, 0
final: area                              23,579 um2, 68%  21,691 um2, 63%
final: setup WNS, TNS (SS)               -183.0 ps,       -188.7 ps,
                                         -130.4 ns        -21.3 ns
final: hold WNS, TNS                     -190.1 ps,       -91.9 ps,
                                         -48.8 ns         -24.3 ns
final: skew SS, FF                       359.2, 296.2 ps  224.3, 189.8 ps
final: insertion SS, FF                  844.2, 587.7 ps  712.9, 472.8 ps
final: enable setup SS (below zero)      -173.8 ps (425)  -31.6 ps (62)
final: enable hold FF (below zero)       -4.0 ps (1)      -7.2 ps (1)
final: rx_clk skew, insertion SS         not kept         64.6, 305.6 ps
======================================== ================ ================

The crowded square now holds 52 tree buffers, 56 pad stages and 178 gates
(``build/oduxc_port/groute.odb``). The route stage's check of open nets
(``scripts/check_routed.tcl``) passes: every signal net with two or more
pins has wires. The global route stage's tie repair put in 101 TIEHI and
9 TIELO cells.

The 2,773 violations are end-of-line keep-outs (912), shorts (679), metal
spacing (475), rechecks (296), cut spacing (208), end-of-line spacing
(187) and cut shorts (16). By 25 um squares, 975 lie at x 75 to 100 um and
y 0 to 50 um and 677 at x 275 to 300 um and y 50 to 100 um.

What the routed clock shows
---------------------------

The tree stage's estimate put the partition's skew at 74.4 ps; the
extracted clock reads 224.3 ps at SS, with the earliest register under a
collapsed gate in the reassembly lanes and the latest under a large
segmenter gate. Insertion grew by 146 ps from the estimate to the routed
clock, and more on the large trees, whose wires are longer. The padding was
sized on the estimate, so the next step is to size it on the routed clock:
either a second balancing round at the global route stage on its routed
estimate, or a correction of the tree stage's clock wire estimate, judged
against the clock report on the final database.

The worst setup path of the final database (-188.7 ps) runs from
``u_segmenter.s4_offset[1]`` to ``u_segmenter.s5_lanes[119]`` through two
gates that drive 39.9 fF and 11.1 fF of wire (230 ps and 185 ps), where the
global route stage's repair had left the path at +0.004 ps on its estimate:
detailed routing lengthened those nets. The ring-to-core crossings'
``set_max_delay`` paths from ``u_rx_calendar.g_counts.new_valid`` miss by
up to 26.8 ps through a buffer tree of 77 loads. The change stage on the
routed database (``flow/eco.tcl``) repairs exactly these on extracted
parasitics, and did not finish in the third pass.

Top stages
----------

From ``build/oduxc/reports/cts_timing.rpt``, the stage logs and
``global_route_timing.rpt``:

======================================== ================ ================
Top                                      third pass       fourth pass
======================================== ================ ================
tree stage: setup WNS, TNS               -346.7 ps,       -452.0 ps,
                                         -43.4 ns         -51.6 ns
tree stage: hold WNS                     -80.8 ps         -83.7 ps
tree stage: hold buffers                 16,707 (limit)   17,813 (limit)
tree stage: tap arrivals (SS estimate)   not kept         524.8 to 552.3
                                                          ps, spread 27.5
pass-through port buffers                0                4,806
global route: setup after repair         -130.7 ps        -136.6 ps (42
                                                          endpoints)
global route: hold after repair          -112 ps          -72.1 ps
======================================== ================ ================

The top's global route stage took 130 minutes on 6 threads, 75 of them
single-threaded in the closing incremental global route (34 minutes for
the whole stage in the third pass, whose incremental routing saw no
change). The incremental route now starts after the setup repair but
before the detailed placement that legalizes the setup repair's cells
(placement wire length grew 3%), so those cells' nets are rerouted too; placing
that legalization ahead of the start would bound it.

The worst tree stage paths are resets: ``rst_ring_n`` into the ring reset
pins of partitions 0 and 1 (-388 ps) and the raw ``rst_core_n`` into the
taps' pending synchronizers (-342 ps); after repair at global route,
``rst_ring_n`` into partition 0 is still the worst endpoint. The register
target of the band's trees is 1,040.6 ps (partition taps plus 505.8 ps of
partition insertion). On the placement estimate the SRAM clock pins arrive
at 1,051.7 to 1,265.4 ps, after the target, so the new SRAM padding
(CH-11) added only 4 stages; the third pass found them 170 ps early on the
routed clock, so CH-11 is judged once the top is routed. On the routed
top, flat timing finds the latest core_clk pins in the bank pairs: a write
register at 1,286.7 ps at SS and an SRAM clock pin at 978.8 ps at FF,
against the partitions' registers at 1,030 to 1,261 ps at SS, so the SRAM
pins are no longer early.

Routed abstract at the top
--------------------------

The top's stages up to global routing hold the partition's early abstract
from its tree stage, whose obstructions on M1 to M5 end at y = 105.863 um,
and the routed partition's abstract ends them at 106.349 um (its highest
wire) in a 106.38 um tall block. The top's router could therefore use a
0.49 um strip along each partition's edge that the partition's own wires
occupy, and in the third pass sign-off's macros check found the two
abstracts 9 obstruction layers apart. OpenDB cannot remove a master's
obstruction, and extra boxes beside the early ones still count as
differences in the check (tried on a copy of the global-routed top: 9
differences). The new views stage (``flow/oduxc/port_views.tcl``, ``make
views-top``) reads the routed abstract into a library of its own, moves
the eight partition instances onto its master, and removes the early
master; the macros check then passed 11 of 11 items on the copy
(``signoff run --only macros``, 257 s). The top's detailed route of this
pass starts from that database.

Top detailed route and final stage
----------------------------------

``make route-top`` ran the views stage (0.2 minutes) and detailed routing
from this pass's global route database in 110.9 minutes on 8 threads
(peak 25.1 GB), through iterations 0 and 1 as set
(``ROUTE_ITERATIONS_TOP``): 53,924 violations after iteration 0 and 26,881
after iteration 1 (12,516 in the third pass). The route stage's check of
open nets passes. ``make final-top`` wrote the final database, SPEF and the
GDS merged with the partition's (2.7 minutes).

From ``build/oduxc/reports/route_drc.rpt`` (25,070 listed): end-of-line
keep-outs 10,000, shorts 5,841, metal spacing 3,311, end-of-line spacing
2,718, cut spacing 2,334; on M3 8,203, M4 4,975, M2 4,721, M5 3,809. By
100 um squares, about 17,000 lie at x 0 to 100 um along the whole height
and 6,185 at x 300 to 400 um and y 500 to 700 um, on the band's east
side. The final DEF holds 22,523 hold buffers and 2,128 port buffers in
the west channel at x below 12 um, which is 9.5 um wide between the die
edge and the partitions: the top's hold repair delays each rx data input
on its way to the partition's pin by up to about 120 ps (the partition's
view asks 62 ps of hold at its rx_clk pin, and the top's rx clock reaches
the pin 46.5 ps after the port), and places those buffers beside the pins
in the channel. The next pass gives the partition the rx inputs' hold
budget, so that its own repair puts the delay inside the partition, where
there is room.

From ``build/oduxc/reports/final_timing.rpt`` (SS on the extracted
parasitics, the partition's routed views): setup -444.2 ps, TNS -57.6 ns,
hold -52.7 ps, TNS -3.6 ns. The worst setup path runs from
``u_port0/wr_data[83]`` to the bank pair's write register through ten
buffers and about 1 ns of wire, where the global route stage had left -136.6
ps: detailed routing detoured the nets through the crowded band. The
partitions' ring reset from ``rst_ring_n`` misses by up to 200 ps, and the
scan enable reaches the taps' gates and enable registers with slews of up
to 3.2 ns.

Top clock reports
-----------------

``scripts/clock_reports.sh build/clock_reports top`` on the top's final
database and SPEF, with the partition's fourth-pass reports copied in for
its own latency (``build/clock_reports/oduxc.*.rpt``):

========================================== ================= =================
Figure                                     SS                FF
========================================== ================= =================
tap arrivals                               547.3 to 593.2 ps 437.2 to 509.6 ps
tap spread (at most 20 ps)                 45.9 ps           72.3 ps
insertion through a partition (at most     1,348.8 ps (635.9 1,009.2 ps
595 ps)                                    to the pin, 712.9
                                           inside)
insertion to the top's registers and SRAM  1,286.7 ps        978.8 ps
clock pins
rx clock insertion through a partition     430.9 ps          260.9 ps
gated share of core_clk flops              98.8%             98.8%
enable slack, 19 tap gates, func mode      setup 57.0 ps,    setup 433.2 ps,
                                           hold 266.3 ps     hold 156.0 ps
SLVT share                                 0%                0%
========================================== ================= =================

The band's taps (band and both map taps) arrive at 547 ps and the pair
taps of ports 4 to 7 at 562 ps, while the partition taps and the pair taps
of ports 0 to 3 arrive at 583 to 593 ps: the spread is between the trunk's
branches, not inside a branch. In shift mode the report again finds no
arrival at the registers behind a gate, since OpenSTA passes no edge through
an ICG whose test enable is held at 1; the enables' slack in shift mode is
positive (setup 8,844 ps, hold 266.3 ps at SS).

Flat timing
-----------

``scripts/flat_timing.tcl`` links the top's final netlist over the
partition's, reads the top's SPEF and the partition's for each copy, and
times each corner and mode alone in ``sta`` on 2 threads (about 16 minutes
and 19 GB a session; ``build/clock_reports/flat.*.rpt``). The first session
at SS in func mode read core_clk hold -806.4 ps at 17,677 endpoints and the
rx clocks' setup -1.15 ns at seven endpoints a port, as in the third pass.
The script now names the three worst paths of each failing clock, and they
were the partitions' own synchronizers (for example ``on_q`` into the rx
side's ``u_on_sync.meta``, and the dropped-word counters into the core
side): the partition's SDC bounds its crossings between rx_clk and core_clk
by one core cycle with no hold check, and the top's SDC has no such bound,
since no path of the top's own crosses between the two. The script now
applies the partition's bounds to each copy's rx<p>_clk and core_clk, with
that reason beside them. Sessions with the bounds:

============================== ===================== =====================
Figure (func mode)             SS                    FF
============================== ===================== =====================
core_clk setup                 -385.1 ps, 6,421      -24.5 ps, 1 endpoint
                               endpoints
core_clk hold                  -58.2 ps, 429         -92.2 ps, 13,394
                               endpoints             endpoints
rx clock setup                 -97.8 ps (rx1_data    met
                               [217]), -56.7 ps
                               (rx3); others met
ring_clk hold                  met                   -17.6 ps (scan path)
boundary setup, hold           -385.1, -10.1 ps      -24.5, -82.3 ps
partition skew (each copy)     224.5 ps              189.9 ps
core_clk insertion             1,286.7 ps            978.8 ps
hierarchy skew (SRAM pins in)  611.7 ps              448.8 ps
rx clock insertion, skew       326.5 ps, 62.9 ps     212.6 ps, 70.2 ps
============================== ===================== =====================

In shift mode (SS and FF sessions) the only misses are setup -7.7 ps at SS
from the raw ``rst_core_n`` into two tap pending synchronizers, hold -8.7
ps at FF at three endpoints of the map tap (from ``u_reset.core_sync_n``
and the reset hold counter), and ring_clk hold -6.7 ps at FF on one scan
path. The registers behind the gates have no clock arrival in shift mode
in OpenSTA (278,984 clock pins), since it passes no edge through an ICG
whose test enable is held at 1, so shift paths through them are timed only
by the sign-off command.

The worst core_clk hold paths are the partition's own (``head_data`` into
the segmenter's store, as at the partition's sign-off), and the worst
setup paths cross from the partitions' ``wr_data`` outputs into the bank
pairs' write registers over the detoured wires. The hierarchy skew runs
from the top's reset registers, clocked early, to the bank pairs' write
registers and SRAM clock pins, clocked late.

Sign-off runs on the partition
------------------------------

``signoff run signoff/oduxc_port.toml -j 5 --record`` ran on the final
database in 89 minutes (``build/signoff/oduxc_port``), beside the top's
detailed route. SIGNOFF FAIL, not signed off. Sixteen checks pass: lock,
design, structure, placement, grid, crossings, bench, coverage, equiv,
parasitics, corners, rtl, exceptions, constrained, sdc and mutants. The
goals and record checks failed only on their pending rows, which are now
removed; the run wrote 16 figures to ``runs/signoff.csv``. Open:

============= ================================================================
Check         Full run, fourth pass
============= ================================================================
size          100,290 cells against 72,000 (unchanged)
lvs           225 shorts, no open net (as in the ``--only`` run below)
electrical    2,176 slew pins at SS, one load pin (as below)
slack         as below: setup -188.7 ps at SS, hold -92.2 ps at FF
clocks        as below: port registers 65.9 ps from their mean, 6,574 clock
              pins over 60 ps at TT
drc           as below: 7 rules, 224 marks in 73 sampled windows
routing       646 shorts; the rules item stopped, since one tile's session
              was stopped by the kernel for memory (9 GB) beside the top's
              detailed route; run again alone with ``--only routing``
              (``build/signoff/oduxc_port_routing``, 20 minutes): 2,479
              violations in 22 rules, 646 shorts, no open net
gatesim       0 of 24 items: every run fails from the third random start
              (seed 3) on both netlists and passes from the other two and
              from all ones (section below)
power, ir     the activity bench did not build: Verilator was stopped by the
              kernel for memory twice, beside the top's detailed route and
              then beside the top's sign-off run; run again alone with
              ``--only power,ir`` (``build/signoff/oduxc_port_power``, 135
              minutes, most of it one 16 GB compile of the flat netlist),
              every item passes: 39.8 mW on the workload, static drop 0.31%
              on VDD and 0.30% on VSS (1% allowed); the run failed only on
              the two pending rows, now removed
============= ================================================================

Gate-level simulation from the third random start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every failing run stops at 1 ns, on the first clock edge, with the bank
pair's assertion that no bank is read and written in one cycle
(``rtl/top/oduxc_bank_pair.sv``). The assertion is checked whenever the
pair's reset register reads 0, and from the third start the power-up
values give a reset register at 0 and a write and a read on one bank
before the core reset has reached the pair. The sign-off command's own
description of the check asks that nothing be judged before reset has
acted, so the assertion is at fault, not the design: a read and a write
of one bank before reset have no effect that the reset does not clear. The
change arms the assertion at the first reset, through a register that only
the assertion reads. Run on a copy of the repository with the change
(``signoff run signoff/oduxc_port.toml --only gatesim -j 3``, 67 minutes,
on this pass's netlists), 24 of 24 items pass; the run failed only on its
pending row. The top's design and bench checks pass with the change (24 of
24 runs). It changes the top's RTL, which would send the top back to
synthesis, so it is committed after this pass's top runs, and the top's
databases of this pass come from the RTL before it.

Earlier runs with ``--only``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two runs of the sign-off command with ``--only`` on the final database,
each in its own folder (``build/signoff_run4/port_a`` and ``port_b``);
neither is a sign-off. What they reported:

============= ================================================================
Check         Fourth pass (final database)
============= ================================================================
lvs           225 shorts (VDD to VSS among them) and no open net (third pass:
              314 shorts and 5,523 opens)
parasitics    pass: every loaded net has parasitics (third pass: 5,523
              without)
electrical    2,176 pins over the 320 ps slew limit at SS (worst 627 ps),
              1,183 at TT and 1,127 at FF; one pin over its load limit
              (25.0 fF against 23.0)
slack         setup -188.7 ps at SS (767 of 71,091 endpoints, 21.4 ns);
              scan_out[10] -34.2 ps against its output budget; the
              ring-to-core crossing bound -26.8 ps in mode shift; hold -58.2
              ps at SS, -78.7 ps at TT, -92.2 ps at FF (1,623 endpoints,
              22.7 ns), worst from ``head_data[245]`` into a segmenter store
              register
clocks        core_clk reaches 9 of the 589 port registers up to 65.9 ps
              from their mean at SS (47 ps allowed; 110 ps in the third
              pass); 6,574 of 34,544 register clock pins over the 60 ps slew
              limit at TT, worst 196.8 ps (487 ps in the third pass)
routing       no open net, nothing outside the die or above M5; 2,479
              violations in 22 rules (end-of-line keep-outs on M2 to M4 the
              most)
drc           7 of the deck's rules fail with 224 marks in the 73 of 363
              windows sampled (633 in the third pass): M4 bends 110, M4
              spacing 82 and 10, V3 spacing 5 and 14, M3 width 2, V3 width 1,
              most at x 283 to 288 um and y 67 to 77 um
============= ================================================================

The clock pin slew misses are new with this pass: a collapsed gate (ICGx1
or ICGx2) now drives its four or eight registers over routed wire directly,
and the reassembly lanes' clock pins reach 196.8 ps at TT. The next balancing
should size those gates for the 60 ps limit, or leave one leaf buffer
under the gates whose registers lie far apart.

``scripts/clock_pin_slew_whatif.tcl`` reads the final database and SPEF at
TT and resizes the drivers in place, with the extracted wires kept:

========================== ====================================== =========
Leaf drivers               Drivers over 60 ps                     Worst
========================== ====================================== =========
ICGx2 as placed            631 of the 1,060 eight-register gates  196.8 ps
as ICGx3, x4, x5           247, 91, 60                            158.6,
                                                                  141.5,
                                                                  132.7 ps
as ICGx6p67DC, ICGx8DC     37, 30                                 122.7,
                                                                  118.7 ps
BUFx8 leaf buffers as      202 of 1,665                           111.0 ps
placed
as BUFx10, x12f, x16f, x24 135, 92, 74, 67                        94.4 ps at
                                                                  x24
========================== ====================================== =========

The rest is wire. By the half-perimeter of each driver's registers in the
final DEF (``scripts/clock_leaf_spread.py`` on the slews that the what-if
script writes as placed): no gate whose eight
registers span less than 20 um misses, 34 of 235 between 20 and 30 um,
373 of 427 between 30 and 50 um and all 224 above 50 um. The leaf buffers
miss only where their 16 to 20 registers span 30 um or more (202 of 731
such nets). The registers of one enable are spread along the lanes by the
placer, so the next pass collapses only gates whose registers span under
20 um, keeps a leaf buffer at the centre of the others, and bounds the
tree builder's leaf clusters to a smaller diameter.

The partition's 19 scan chains shift on this pass's final netlist
(``scripts/scan_shift.sh``, Icarus, 6,904 cycles).

Sign-off run on the top
-----------------------

``signoff run signoff/oduxc.toml -j 4 --record --only`` with every check but
drc ran on the final database in 57 minutes (``build/signoff/oduxc``), its
process at up to 28 GB. The drc check ran alone after it
(``build/signoff/oduxc_drc``, ``-j 3``), since at the top the deck takes the
most time; it had finished the deck on 708 windows in about 150 minutes
and had not reported when the pass landed.
SIGNOFF FAIL, not signed off. Fourteen checks pass: lock, size, structure,
crossings, design, equiv, grid, placement, bench, coverage, corners, rtl,
gatesim and mutants. Eight more failed only on their pending rows, which
are now removed: macros (the views stage, above), power (240.2 mW on the
workload with the 8 ns ring clock), parasitics (no net without parasitics),
sdc, constrained, exceptions, goals and record (17 figures written to
``runs/signoff.csv``). Open:

============= ================================================================
Check         Top, fourth pass
============= ================================================================
lvs           1,639 shorts (VDD to VSS among them), no open net (14,382 in
              the third pass)
routing       26,644 violations in 40 rules, 5,292 shorts, no open net
slack         setup -444.2 ps at SS (914 of 14,128 endpoints, 56.9 ns; -207.7
              ps at TT, -60.4 ps at FF); recovery -7.7 ps at two tap pending
              synchronizers from the raw ``rst_core_n``; ``tx1_valid`` -72.0
              ps against its output budget; hold -26.7 ps at SS, -17.4 ps at
              TT and -52.6 ps at FF (248 endpoints), on scan paths between
              the bank pairs' write registers; in mode shift ``rst_ring_n``
              into partition 0 -200.0 ps
clocks        210 of 4,015 clock pins over 60 ps at TT, worst 257.3 ps at a
              bank pair's write register
electrical    1,886 pins over the 320 ps slew limit at SS, the worst 3.18 ns on
              the scan enable at the tap gates' and enable registers' SE pins;
              one pin at 55.3 fF against 46.1
ir            13.1% on VDD (91.8 mV at a bank SRAM of pair 6) and 12.3% on VSS,
              against 2%
levels        the partition's run is not a pass
============= ================================================================

The drop is the band's: by 100 um squares of the VDD voltage file, the
band at y 400 to 800 um falls 58 to 92 mV, the partitions' rows 1 to 24
mV, at an average drop of 38.1 mV over 240 mW. The bumps
(``power.sources``, from ``scripts/bump_sources.py``) are spread evenly
over the die, so the band, which holds the crossbar, the read pipeline and
the 18 SRAMs, draws more than its share through the same straps; the next
grid needs denser straps or bumps over the band.

Scan shift at the top
---------------------

``scripts/scan_shift.sh`` now runs the top in Verilator
(``SCAN_SHIFT_SIM``, Verilator by default at the top, Icarus at the
partition). On the third pass's final netlists the top's 155 chains
(279,553 flops, 24,450 shift cycles) pass with seeds 1 and 2, in 12
minutes with the build (4.8 GB); Icarus had run 1,000 cycles in 25
minutes. On the partition's third-pass netlist both simulators pass its 19
chains, and the 83,897 bits that Icarus shows as 0 or 1 equal Verilator's.
The self-test breaks chains 0, 16 and 17 and sees both simulators fail on
them. Weaknesses of the Verilator path: it is two-state, so the inputs
that Icarus holds at X take random values drawn every cycle, which samples
the values rather than covering them all; the 1,024 random bits are shared,
so about 36 cut pins of a partition move together; an undriven net or an
unknown output that happens to match passes unseen; and the SRAM stub's
outputs are one random constant a seed (no SRAM is in the top's cone). On this
pass's final netlists (``make scan-shift-top``) the top's 155 chains, 279,553
flops in 24,450 shift cycles, pass with seeds 1 and 2.

Trial: collapse only compact gates
----------------------------------

On a copy of this pass's placement (``/var/cache/oduxc/trial_cts``, not
adopted), the tree stage ran with two changes: ``flow/balance_gates.tcl``
keeps the tree of a gate whose registers span more than 20 um (half
perimeter), and the tree builder's leaf clusters are bounded to 16
registers and 24 um (20 and 40 before). 1,130 gates were collapsed and 890
kept their trees. Measured on the tree stage's estimate at TT with
``scripts/clock_pin_slew_whatif.tcl`` (``WHATIF_SPEF=placement``) and at SS
with the project's clock report:

======================================== =============== ===============
Tree stage, placement estimate           fourth pass     trial
======================================== =============== ===============
register clock pins over 60 ps at TT     3,550           2
collapsed gates (ICGx2) over 60 ps       446 of 1,060    0 of 174
leaf buffers (BUFx8) over 60 ps          0 of 1,660      0 of 2,387
skew, insertion at SS                    74.4, 567.3 ps  113.2, 580.4 ps
enable setup at SS (below zero)          not kept        -14.0 ps (6)
setup WNS, TNS                           -15.4 ps,       -29.5 ps,
                                         -0.21 ns        -1.99 ns
area                                     21,294 um2      22,270 um2
                                         (62%)           (65%)
======================================== =============== ===============

The estimate read 3,550 pins over the limit where the routed clock read
6,574, so it under-counts, but the trial takes nearly all of them away.
It costs skew: the kept trees arrive apart from the collapsed and padded
ones, and the padding rounds, sized as before, leave 113.2 ps. The next
pass takes the spread rule and the smaller clusters with padding that
treats the kept trees as their own group, judged at global route.

Mutant survivors
----------------

The mutant checks pass their bars at both levels, but left survivors: 7 at
the top and 5 at the partition in the clean-clone run of ``make ci``. The
testbench (``tb/oduxc_runs_pkg.sv``) now answers six of them from the
specification's behaviour: ``dr9_ceiling`` carries three Cm-checked
channels on each of ports 0 to 5 with burst patterns that make a channel
wait, so a channel's Cm is compared in the periods where the blocked rule
(14 x S) and the divider's carries matter; ``dr4_map_swap`` puts port 6's
second checked channel on a burst that follows a wait; the workload's
egress channel numbers are offset by egress port. Each mutant was run
alone on the new bench before the full checks.

================ ============================================ ==================
Survivor         What the mutant changes                      Now
================ ============================================ ==================
top 105          Cm counts every word since the clear         killed (dr9_ceiling)
top 22           a channel stays blocked for good             killed (dr9_ceiling)
top 27           a waiting word no longer blocks its channel  killed (dr4_map_swap)
top 91           the next period's quotient is never stored   killed (dr9_ceiling)
partition 16     a channel blocks when another word waits     killed (dr9_ceiling)
partition 20     extra carries in the sigma-delta remainder   killed (dr9_ceiling)
top 0            one held egress byte inverts each cycle      survives
top 97,          ``e1_word_valid`` not cleared: differs only  survives, no output
partition 91     on slot 255, where ``rd_valid`` is always 0  changes
top 102          partition 7's gate stays open after an odd   survives, power
                 number of ring accesses                      only
partition 8      an acknowledge with no access in progress    survives, no output
                                                              changes (reasoned)
partition 26     a payload byte beyond the cell's count       survives: the
                 written as 0x10                              specification leaves
                                                              those bytes free
================ ============================================ ==================

``signoff run --only bench,mutants`` on the new bench: the top 29 of 30 and
18 of 20 in control logic, the partition 28 of 30 and 19 of 20 (one
equivalent mutant replaced in each draw), the twelve runs together about
17 s. Weaknesses that the work showed, and which stay open: the bench's
traffic is whole 32-byte words with Cm near multiples of 32, so the
egress byte ring's hold path (top 0) is only reached at the cell
boundaries that the traffic happens to make; the Cm check requires only
half of the expected values to appear and does not fail on one that never
shows; and, by reasoning only and not simulated, a calendar read that a
ring reset drops while it waits for its page may still be acknowledged
later, and a late acknowledge in the first cycle of the next request would
complete that request with the old data.

Pictures
--------

``runs/oduxc_port_groute.png`` shows the partition's global routing
database of this pass (``scripts/layout_picture.py``, cells coloured by
unit), and ``runs/oduxc_port_final.png`` its GDS on M2 to M7
(``scripts/gds_picture.py``). ``runs/oduxc_groute.png`` shows the top's
global routing database of this pass, and ``runs/oduxc_final.png`` the
top's GDS of this pass, merged with the partition's, on M2 to M7.

Next
----

- The partition's clock: collapse only the gates whose registers span
  under 20 um, keep a leaf buffer at the centre of the others, bound the
  tree builder's leaf clusters, and size the gate padding on the routed
  clock (CH-9).
- The rx inputs' hold: let the partition's own repair take the delay that
  the top now puts in the west channel (CH-13).
- The top's grid over the band: denser straps or more bumps (CH-14).
- The top's stages from synthesis again, on the RTL with the CH-12 change.
- The change stage on both routed databases, with a bounded incremental
  global route.
- The partition's power and IR checks and its routing check's rules item,
  each alone on the machine.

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
The partition reached its final database, views and GDS; the top reached
global routing, and its detailed routing is left for the next session,
since it needs 25 GB beside the partition's 24 GB and about 140 minutes.
Timing is at SS on placement parasitics unless a section says otherwise.
Flow commits d5ed418 to the commit of this record.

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
routed clock, so CH-11 is judged once the top is routed.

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

Sign-off runs on the partition
------------------------------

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
outputs are one random constant a seed (no SRAM is in the top's cone). The
top's chains have not yet run on this pass's netlists, since the top is not
routed.

Pictures
--------

``runs/oduxc_port_groute.png`` shows the partition's global routing
database of this pass (``scripts/layout_picture.py``, cells coloured by
unit), and ``runs/oduxc_port_final.png`` its GDS on M2 to M7
(``scripts/gds_picture.py``). ``runs/oduxc_groute.png`` shows the top's
global routing database of this pass; the top's GDS picture
(``runs/oduxc_final.png``) is still the third pass's.

Next
----

- Route the top from this pass's global route database (about 140 minutes
  and 25 GB on 8 threads, alone on the machine), then its final stage on
  the partition's views of this pass.
- Size the partition's gate padding on the routed clock, and run the
  change stage on the routed partition with a bounded incremental global
  route.
- The full sign-off runs of both levels, each alone on the machine, and
  flat timing on both final netlists.

Sixth full pass
===============

The sixth pass rebuilds both levels from synthesis on the RTL of commit
307e16d, with the partition's clock rebuilt around leaf gates (CH-9), a short
rx branch for the partition's input registers (CH-13), the top's clock on
M6/M7, hold repair with delay cells at the top, and detailed routing run to
convergence with the change stage in the chain. Flow commits a8cd22f onward.
Timing is at SS on the stage's own parasitics unless a row says otherwise.

Changes
-------

=============================================== ==========================================================
Change                                          Reason (finding)
=============================================== ==========================================================
Synthesis gates groups of 8 registers and more  2,104 gates of mostly four or eight registers; a gate
(``clockgate -min_net_size 8``): 1,142 gates,   with fewer registers than half a leaf cluster takes an
118,470 cells                                   enable instead (closure finding 1)
The tree stage copies each gate once a cluster  the fifth pass's gates rooted trees of their own, kept or
of at most 16 registers within 40 um, placed    collapsed, and arrived 413 ps apart at SS (CH-9)
at its registers and sized for its load
(``flow/split_gates.tcl``): 3,907 leaf gates
The tree is built without insertion-delay       the builder delayed the free registers' tree by five
balancing (``-no_insertion_delay``)             BUFx16f stages (127 ps) to match gated trees that the
                                                stage then takes out
Padding covers leaf buffers of free registers   free registers arrived one gate delay ahead of the gated
as well as gates                                ones
The rx input registers and gates take a short   the partition's timing view asked the top for 320 ps of
branch at the rx_clk pin, padded to within 70   hold delay on every rx input (CH-13)
ps of the rx_clk median
The top routes and estimates its clock on       the trunk took 636 ps from the south pin to a partition
M6/M7 only                                      pin over about 1,100 um (closure finding 2)
The top's hold repairs may use the HB delay     16,316 of the tree stage's 18,438 hold buffers went into
cells                                           the west channel (CH-13)
The band's tap groups are padded by single      pairs of trunk inverters overshot by up to 24 ps
buffers, by a measured step
Each bank SRAM's clock pin takes a buffer of    hung on the nearest leaf, the pins arrived 220 ps after
its own on its tap's root net                   the band registers' mean
Detailed routing runs to convergence            capped routes left shorts, VDD to VSS among them
(iterations 0 to 64), and the change stage
follows it at both levels
=============================================== ==========================================================

Partition stages
----------------

From ``build/oduxc_port/reports/*_timing.rpt``, ``runtime.txt`` and the stage
logs (the tree stage and global route on their estimates, the change stage
on extracted parasitics):

======================================== ================ ================
Partition                                fifth pass       sixth pass
======================================== ================ ================
synthesis: cells, local gates            100,290, 2,104   118,470, 1,142
placement: area, setup, hold             20,048 um2,      20,559 um2 (58%),
                                         -4.3 ps          +7.5 ps, +4.5 ps
tree stage: area                         22,258 um2 (65%) 22,287 um2 (63%)
tree stage: leaf gates, tree buffers     1,130 collapsed, 3,907 leaf gates,
taken out                                974 kept         11,658 taken out
tree stage: pad buffers (rounds 1, 2)    487, 693         1,455, 557
tree stage: setup WNS, TNS               -33.8 ps,        -32.6 ps,
                                         -4.54 ns         -5.06 ns
global route: setup before, after repair -375.0, -129.5   -129.1, -18.7
global route: hold buffers, overflow     5,668, 0         4,908, 0
detailed route: minutes, iterations,     61.0, capped     67.8, 18 (to the
violations left                          at 3, 6,526      router's end), 1
                                                          (an M2 short)
change stage on extracted parasitics:    trial only       setup -105.1 to
setup, hold before and after                              +0.1 ps, hold -9.0
                                                          to +5.0 ps (887
                                                          cells, 1,690 nets)
======================================== ================ ================

Detailed routing converged without a cap: 64,790 violations after
iteration 0, then 14,267, 11,658, 1,289, 343, 86 and 36, and one M2 short
from iteration 8 on, which ten more iterations did not clear. The
reassembly lanes' square that held 3,910 of the fifth pass's violations is
no longer a hot spot: with the gates at their registers the tree puts no
buffers of its own below them (layout picture ``runs/oduxc_port_cts.png``).
M5 carries 55 mm of the 996 mm of wire, and its global route demand was
7%, so the partition leaves room above M4 that a later pass can give to
the clock and long nets.

The partition's clock at the tree stage
---------------------------------------

From the project's clock report on ``build/oduxc_port/cts.odb`` with
placement parasitics (clock wires on M5):

======================================== ================ ================
Partition, tree stage                    SS               FF
======================================== ================ ================
core_clk insertion                       401.9 ps         233.2 ps
core_clk skew (80 ps allowed)            116.3 ps         65.7 ps
rx_clk insertion, skew                   304.4, 74.8 ps   167.5, 53.3 ps
enables below zero (of 3,907)            91 setup,        17 hold, all
                                         -30.3 ps         launched from the
                                                          rx_valid port
gated share inside the partition         77.0%            77.0%
SLVT share                               0%               0%
======================================== ================ ================

Skew came down from 413.0 ps (fifth pass, routed) to 116.3 ps at SS on the
estimate. The earliest registers are free registers on leaf buffers that
also drive gates (``u_tx_calendar.g_page[0].entries[799]``), which the
padding leaves alone because a pad there would delay the gates as well;
the latest are registers behind the largest leaf gates (``u_reassembly``
stores, 402 ps). Insertion is 402 ps against the 215 ps that the budget
gives the partition: the builder's tree has eight buffer levels above the
leaf gates, two of them single-fanout repeaters. The share of gated
registers inside the partition fell to 77% with the 8-register threshold,
and across the hierarchy it is 100%, since every partition register sits
behind its tap's gate.

Top stages
----------

From ``build/oduxc/reports/*_timing.rpt``, the stage logs and a count of
the hold buffers by place on each database:

======================================== ================ ================
Top                                      fifth pass       sixth pass
======================================== ================ ================
placement: area, setup WNS               312,900 um2,     320,226 um2
                                         -9.7 ps          (74%), -42.6 ps
tree stage: setup WNS (estimate)         -276.3 ps        -292.7 ps
tree stage: hold buffers                 18,236 (limit)   6,711, hold met
                                                          (+3.4 ps)
tree stage: hold buffers in the west     not counted      6,487 (16,316 in
channel (x under 12 um)                                   a first run
                                                          without delay
                                                          cells, at the
                                                          limit)
global route: setup before, after repair -221.6, -173.7   -134.7, -131.5
global route: hold after repair          -48.4 ps         +10.0 ps
global route: hold buffers in all, west  30,017, not      8,571, 6,576
channel                                  counted
global route: overflow                   0                0
======================================== ================ ================

The rx inputs still take most of the top's hold buffers: 2,112 of them
drive the partitions' 2,112 rx pins, the last cell of a chain on each bit.
The partition's timing view now asks for 72 to 84 ps of hold at FF on
``rx_data`` (about 200 ps before), because its input registers take the
short branch, but the top's own ``rx<p>_clk`` wire and its zero minimum
input delay leave about 100 ps to be added on every bit, which the delay
cells do with about three cells a bit instead of ten. The closure issue's
bound of a few hundred buffers is not met. The worst setup path after the
global route stage's repair ends at a partition tap's enable register
(``gen_port_tap[6].u_tap_partition.enable_q``, -131.5 ps), whose free
branch is early by design.

The trunk
---------

From ``scripts/trunk_stages.tcl`` on ``build/oduxc/cts.odb`` at SS, with
clock wires estimated on M7 at single width (the routed trunk has double
width, which halves the wire resistance), the path to partition 0:

=========================== ===================== ======= ======= ==========
Stage                       Cell                  y (um)  out ps  wire (um)
=========================== ===================== ======= ======= ==========
``core_clk`` pin            port, BUFx2 driver    0       48.8    
``clock_trunk_0`` to ``_5`` CKINVDCx20, six       4.9 to  242.1   118, 118,
                                                  569.4           118, 118,
                                                                  94, 53
``clock_root``              CKINVDCx20            616.1   270.4   105
``clock_north_0`` to ``_3`` CKINVDCx20, four      662.9   402.1   93, 117,
                                                  to              118, 253
                                                  991.4
``clock_north_up``          CKINVDCx20            1,109.2 445.2   18
partition tap gate          ICGx5                 1,111.6 471.4   4
=========================== ===================== ======= ======= ==========

Each stage takes 17 to 21 ps in the inverter and 12 to 16 ps in its 118 um
of wire on the estimate, 33 ps in all against the 25 ps of the budget, and
the BUFx2 that the specification puts on every input port takes 48.8 ps to
drive the first inverter's gate. The partition pin is reached at 471.4 ps
against the 340 ps of the budget (300 ps of trunk and 40 ps of tap gate);
with double width the wire share should fall by about half, to about
385 ps, which the routed trunk has to confirm. The stack node's net
(``clock_north_3``) spans 253 um because one inverter drives the leaf
inverters both up and down the stack. The routed trunk's figures wait for
the top's detailed route.

The partition's routed database
-------------------------------

The change stage repaired the routed partition on its extracted
parasitics (setup from -105.1 to +0.1 ps, hold from -9.0 to +5.0 ps, 887
new or resized cells), but its detailed route of the 1,690 changed nets met
5,751,279 violations in iteration 0, grew past 32 GB and stopped on a broken
net (``checkConnectivity break, net scan_in[3]``). The final stage
therefore starts from the routed database (``FINAL_FROM = route``), and the
change stage stays outside the chain. Final stage: 22,675 um2 of cells (64%
of the core), setup -105.1 ps (TNS -12.0 ns) and hold -9.0 ps on its own
extraction.

From the project's clock report on ``build/oduxc_port/final.odb`` with its
SPEF (``scripts/clock_reports.sh ... port``):

======================================== ================ ================
Partition, final database                fifth pass       sixth pass
======================================== ================ ================
core_clk insertion SS, FF                893.8, 623.7 ps  400.3, 235.1 ps
skew SS, FF (80 ps allowed)              413.0, 345.2 ps  139.3, 77.8 ps
enable setup at SS (below zero)          -263.7 ps (344)  -26.7 ps (53 of
                                                          3,890)
enable hold at FF (below zero)           -12.7 ps (1)     +34.8 ps (none)
rx_clk insertion, skew at SS             320.0, 67.7 ps   316.2, 75.0 ps
gated share inside the partition, SLVT   89.1%, 0%        77.0%, 0%
======================================== ================ ================

The 53 enables below zero are all launched by ``rst_core_q``, the core
reset register, whose net reaches every gate's enable logic. The skew's
ends are the same as on the tree stage's estimate: the free registers on
leaf buffers that also drive gates (earliest) and the registers behind the
largest leaf gates (latest). The 8-register threshold cost the gated share
inside the partition (77.0% against 80%) and 462 um2 of enable
multiplexers in the scan netlist (20,431 against 19,969 um2), which takes
the top's outline to 351.65 x 1,231.74 um, 433,139 um2, over the goal of
424,400 um2. The split into leaf gates would serve groups of four as well,
so the next pass goes back to a threshold of four.

The top's clock at global route
-------------------------------

From the project's clock report on ``build/oduxc/groute.odb`` (placement
parasitics, clock wires estimated on M5), composed with the partition's
final report:

======================================== ================ ================
Top, global route database               SS               FF
======================================== ================ ================
tap spread (20 ps allowed)               35.4 ps          68.8 ps
core_clk through a partition             978.4 ps (578.1  684.8 ps (449.7
                                         + 400.3)         + 235.1)
top registers and SRAM pins, latest      1,179.8 ps       853.9 ps
hierarchy skew (100 ps allowed)          554.0 ps         411.6 ps
tap enables, setup and hold              +70.3, +298.5 ps +450.1, +171.0 ps
gated share across the hierarchy, SLVT   100.0%, 0%       100.0%, 0%
rx_clk through a partition               426.6 ps         227.6 ps
======================================== ================ ================

The bank SRAMs' clock pins, now on buffers of their own at their taps'
root nets, reach the register target within about 20 ps in the tree
stage's log (796 to 820 ps against 800 ps). The pair trees below the taps
still spread from about 700 to 1,050 ps, and the latest top register (a
write register of pair 6) sets the hierarchy's insertion. The tree stage
log reads the taps on M7 (tap spread 23.5 ps); the clock report still
estimates clock wires on M5, which adds about 60 ps to the trunk.

Tap and enable report at SS in func mode (``scripts/clock_reports.sh ... taps`` on the same
reports; the whole report, with FF and shift mode, is written to
``taps.rpt`` in the report folder)::

    tap           at  mode     arrival   en. setup    en. hold  launch register, its clock
    band          ss  func       506.2       532.8       298.5  u_tap_band.enable_q$_DFF_P_/CLK at 654.1 ps
    map0          ss  func       505.9       209.0       587.2  gen_map_tap[0].u_tap_map.enable_q$_DFF_P_/CLK at 1023.7 ps
    map1          ss  func       506.2       182.1       619.5  gen_map_tap[1].u_tap_map.enable_q$_DFF_P_/CLK at 1010.3 ps
    partition0    ss  func       540.8       154.0       632.3  gen_port_tap[0].u_tap_partition.enable_q$_DFF_P_/CLK at 1084.6 ps
    pair0         ss  func       527.4       396.1       426.0  gen_port_tap[0].u_tap_pair.enable_q$_DFF_P_/CLK at 840.7 ps
    partition1    ss  func       540.8       140.5       644.4  gen_port_tap[1].u_tap_partition.enable_q$_DFF_P_/CLK at 1085.8 ps
    pair1         ss  func       527.3       290.2       523.0  gen_port_tap[1].u_tap_pair.enable_q$_DFF_P_/CLK at 917.7 ps
    partition2    ss  func       541.2       245.4       549.8  gen_port_tap[2].u_tap_partition.enable_q$_DFF_P_/CLK at 987.6 ps
    pair2         ss  func       527.4       318.5       495.1  gen_port_tap[2].u_tap_pair.enable_q$_DFF_P_/CLK at 918.3 ps
    partition3    ss  func       541.1       206.8       582.2  gen_port_tap[3].u_tap_partition.enable_q$_DFF_P_/CLK at 1044.8 ps
    pair3         ss  func       527.4       230.2       572.1  gen_port_tap[3].u_tap_pair.enable_q$_DFF_P_/CLK at 1020.9 ps
    partition4    ss  func       535.9       211.8       579.1  gen_port_tap[4].u_tap_partition.enable_q$_DFF_P_/CLK at 1003.1 ps
    pair4         ss  func       522.7       329.8       473.6  gen_port_tap[4].u_tap_pair.enable_q$_DFF_P_/CLK at 916.1 ps
    partition5    ss  func       535.9       225.2       569.6  gen_port_tap[5].u_tap_partition.enable_q$_DFF_P_/CLK at 1001.0 ps
    pair5         ss  func       522.6       321.6       492.7  gen_port_tap[5].u_tap_pair.enable_q$_DFF_P_/CLK at 913.4 ps
    partition6    ss  func       535.8        78.2       703.4  gen_port_tap[6].u_tap_partition.enable_q$_DFF_P_/CLK at 1086.9 ps
    pair6         ss  func       522.7       293.3       518.2  gen_port_tap[6].u_tap_pair.enable_q$_DFF_P_/CLK at 939.2 ps
    partition7    ss  func       535.9        70.3       708.5  gen_port_tap[7].u_tap_partition.enable_q$_DFF_P_/CLK at 1063.3 ps
    pair7         ss  func       522.7       309.4       495.5  gen_port_tap[7].u_tap_pair.enable_q$_DFF_P_/CLK at 964.9 ps
      ss func: FAIL tap_spread 35.4 ps (at most 20 ps), 19 taps timed, earliest 505.9 ps, latest 541.2 ps

The partition's sign-off run
----------------------------

``signoff run signoff/oduxc_port.toml -j 8 --record`` on the final database
(its output is in ``build/signoff/oduxc_port``, 2 h 47 min). The first
checks to report:

============== ======== ====================================================
Check          Result   Detail
============== ======== ====================================================
lock, size,    pass     size at 118,470 cells against the plan of 200,000
placement,
design,
structure,
grid, equiv,
bench,
coverage,
crossings,
parasitics,
corners,
constrained,
exceptions,
sdc
lvs            pass     no short and no open; it fails only on its pending
                        row, which is removed
slack          open     setup -105.1 ps at SS (484 of 72,894 endpoints,
                        12.0 ns), hold -7.2 ps at FF (11 endpoints); no
                        shift-mode setup miss and no pulse-width miss
                        (fifth pass: -435.9 ps, -209.5 ps, -121.0 ps in
                        shift, -48.3 ps pulse width)
clocks         open     55 of 586 port registers beyond 47 ps of the mean
                        at SS (worst 81.9 ps; 430 in the fifth pass), 4
                        register clock pins over 60 ps of slew at TT (198)
electrical     open     812 pins over the slew limit at SS (3,223), the
                        worst 460 ps
============== ======== ====================================================

Later in the run routing, drc (75 of the die's 374 windows), rtl, mutants
and gatesim (24 of 24) passed; routing and drc failed only on their pending
rows, which are removed. Power passed at 44.96 mW (40.2 mW in the fifth
pass), ir at 0.35% (2.4 mV), and record wrote its 17 figures to
runs/signoff.csv; record failed only on its pending row, which is removed.
Levels, goals and faults had nothing to judge. The run ended in SIGNOFF
FAIL with lvs, routing, drc and record failing on pending rows alone, and
slack, clocks and electrical open, so the next run with the current rows
reads open on those three.

The top's grid, built by the flow
---------------------------------

The top was placed again with the revised grid of commit 5c9424f
(``make route-top`` redoes its power grid, placement, tree and global
route). ``scripts/grid_drop.tcl`` on that placed database, at an input
activity of 0.5 with 40.2 mW a partition: 11.3 mV (1.62%) on VDD and
12.3 mV (1.76%) on VSS, both at the west map page's SRAM, against 14 mV;
9.6 mV (1.37%) in the partitions and 4.4 mV in the channels. The fifth
pass's grid gave 46.0 mV (6.57%) and 41.0 mV (5.85%) on the same
placement. The placement's area and slack are those of the first run
(320,226 um2, -42.6 ps), and the tree stage again met hold with 6,711
buffers. Its global route had no overflow but took 39 minutes in the
router (the global route stage 48.4 minutes against 11.8), since the grid
takes about 11% of M6 and M7; setup after repair -141.4 ps (-131.5 ps with
the old grid), again at a partition tap's enable register, and hold met on
the estimate. The top's detailed route was not started on it.

The partition's scan chains shift on its final netlist: 19 chains, 34,446
flops, 6,904 shift cycles (``scripts/scan_shift.sh``, pass). ``make ci``
passed on a clean clone of commit 5c9424f, with coverage now among its
sign-off checks.

What was not run
----------------

The top's detailed route (stopped by the kernel for memory beside the
partition's sign-off run), its change and final stages, its sign-off run,
flat timing and its scan shift; the top's ir check, for which the drop
script's estimate on the placed database stands in; the views on the new
final databases (``make views``), which need the top's final database.

Third full pass
===============

The third pass keeps the RTL and the placements of the second pass and
rebuilds both levels from their tree stages, with three changes that the
second pass's reports called for: the scan chains are ordered by clock
branch once the tree exists, the band's register trees are padded to the
partitions' registers, and each tap's buffers move with its gate. Timing is
at SS on placement parasitics unless a section says otherwise. Flow commits
72891e5 to the commit of this record.

Hold buffers on scan links
--------------------------

The second pass's partition tree took 13,214 hold buffers, and its global
route stage 22,700 more. On its tree database (``build/oduxc_port/cts.odb``
of the second pass), 12,314 of the first 13,214 drove a scan flop's SI pin
directly. The chains were stitched by location before the tree existed, so
88% of the links (30,278 of 34,446) joined flops on different leaf nets of
the tree, and a link has no logic to absorb the skew between two branches.

``flow/restitch.tcl`` now reorders each chain after the tree is built. It
keeps each chain's flops, domain and ports, and ``flow/chain_order.py``
orders them by a nearest-neighbour walk that adds a penalty of 8 um to a
step onto another leaf net and 20 um to a step under another clock gate.
Three orders were tried on the second pass's tree database before its hold
repair (``cts_setup.odb``), each followed by the hold timing of both
corners on placement parasitics:

====================================== ============ ========== =========== ===========
Order of each chain                    Leaf changes Links (mm) Hold misses Hold TNS (ns)
====================================== ============ ========== =========== ===========
by location (second pass)              30,278       42         not counted 70.9
by gate, then leaf, then location      9,565        426        711         16.2
by leaf, then location                 9,565        259        1,746       21.0
walk with penalties (adopted)          10,621       140        2,046       21.9
====================================== ============ ========== =========== ===========

The strict orders pay for a few hundred fewer misses with two to three
times the link length, which the partition's M2 and M3 cannot carry. The
walk's 140 mm are 3.3 times the second pass's links.

Two weaknesses of the walk were seen in this pass. The walk ends where its
last flop is left, so a chain's last link can cross the partition to its
``scan_out`` pin: scan_out[9] missed its 300 ps output budget by 383 ps
before setup repair buffered it. A version that keeps each chain's old last
flop last is written but not run. And a link that hangs on a wide
functional net adds its wire to that net: the ring node's reset register
reached 820 ps of slew against 320 ps, so the global-route stage now starts
with slew and load repair.

Partition tree
--------------

From ``build/oduxc_port/reports/cts_timing.rpt`` and ``cts_cells.rpt``:

================================ ============== ==============
Partition tree stage             second pass    third pass
================================ ============== ==============
hold buffers                     13,214         4,337
cells                            135,563        126,715
area (um2)                       23,751 (69%)   23,112 (67%)
WNS at SS (ps)                   -20.8          -39.8
TNS (ns)                         -1.58          -3.98
worst hold (ps)                  -53.1          -2.6
================================ ============== ==============

The worst setup paths are the calendar write from ``cal_new`` into the
egress calendar's second page (-22 ps); the WNS of -39.8 ps is at SS on
placement parasitics after setup repair stopped at a fifth of its failing
endpoints, as in the second pass.

Partition global routing
------------------------

Global routing of the new tree database converged without overflow, with
the reserves of the second pass (10% above M2, 30% on M2), after extra
rounds; it took 14.8 minutes of the stage's 49.8. Usage rose with the
longer scan links:

========== ======= ======= ======= =======
Layer      M2      M3      M4      M5
========== ======= ======= ======= =======
second     58%     47%     54%     10%
third      64%     52%     63%     18%
========== ======= ======= ======= =======

On the routed estimate, before repair, the stage read a WNS of -607 ps
(TNS -243 ns, 4,836 endpoints, the worst at ``tx_data[150]``) against
-236 ps in the second pass, and setup repair ended at -105 ps (TNS -50.5
ns, 2,094 endpoints, the worst at ``cal_old[3]``). Hold repair on placement
parasitics then added 5,523 buffers (22,700 in the second pass). The paths
behind the larger setup miss were not read in this pass: the wider use of
M2 to M4 and the scan links that now hang on functional nets are the
candidates.

Top tree: first run of the pass
-------------------------------

The first top tree run of the pass padded the band's register trees to
1,043.1 ps (the partition taps' mean arrival at SS plus the partition's
mean register insertion of 508.3 ps, which the early views now carry in
``oduxc_port_latency.txt``). 106 pad buffers in the first round and one in
the second brought the groups to:

=============================== ========= ================ ====================
Gate                            Registers Mean (ps)        Range (ps)
=============================== ========= ================ ====================
band tap                        1,569     1,065.5          1,026.6 to 1,146.6
band local gates (4)            32 to 49  1,074 to 1,161   within 20 of the mean
map taps                        1 each    1,075 and 1,085
pair taps                       263 each  1,037 to 1,083   863 to 1,291
=============================== ========= ================ ====================

Taps stayed at 523.5 to 552.3 ps (spread 28.9 ps). After its repairs the
stage stood at WNS -461.5 ps and hold -285.3 ps, with hold repair again at
its limit of 16,636 buffers. From ``cts_timing.rpt`` of that run:

- Setup: the band controller's ``swap_state`` and ``port_enable`` into the
  taps' enable registers (-461 to -202 ps). The enable registers hang on the
  taps' free branches, about 450 ps ahead of the padded band tree that
  computes their conditions. The raw ``rst_core_n`` into the taps' pending
  synchronizers stood at -314 ps (-346 ps in the second pass) and
  ``rst_ring_n`` at the partition pins at -230 ps (-274 ps).
- Hold: scan links from free-branch registers into padded registers, for
  example ``gen_port_tap[4].u_tap_pair.enable_q`` into a bank write
  register's SI (-241 ps at FF, seven hold buffers deep) and
  ``u_reset.hold_count[0]`` into a pair register (-230 ps).

Two changes follow for the second run. The top's chains now end on the
free-branch registers, so that every link into them runs from a later clock
to an earlier one. And each tap's free branch is delayed by half the
difference between its gate enable's slack and its enable register's,
leaving at least 60 ps on the gate enable (``flow/oduxc/pad_enables.tcl``).
On the first run's database that moved the pair and map taps' enable
registers from -383 to -34 ps to positive slack; the partition taps' gained
100 to 400 ps and still missed, by up to -344 ps at partition 0 and
-579 ps at partition 1, whose gate enable already missed by 70 ps.

Top tree: second run
--------------------

With both changes, from ``build/oduxc/reports/cts_timing.rpt`` and the
stage's log:

================================ ============== ============== ==============
Top tree stage                   second pass    third, first   third, second
================================ ============== ============== ==============
WNS at SS (ps)                   -426           -461.5         -346.7
TNS (ns)                         -67.3          -46.9          -43.4
worst hold at FF (ps)            -209           -285.3         -80.8
hold buffers                     15,568 (limit) 16,636 (limit) 16,707 (limit)
tap arrivals at SS (ps)          523 to 552     523.5 to 552.3 523.5 to 552.3
================================ ============== ============== ==============

Every gate enable kept at least 51 ps after its free branch was delayed,
and the enable registers of all pair and map taps and of partitions 4 and
5 met setup. Those of partitions 0 and 1 still miss by about 350 ps, and of
2, 3, 6 and 7 by 42 to 178 ps. The worst path (partition 0, -346.7 ps) runs
from the pending synchronizer at the tap through four repeaters to the
enable's logic (an AND5 and a NAND2 that synthesis merged with the open
condition), which placement left near the band controller, and through four
more repeaters back to the tap: 1,221 ps of data path. Moving that logic to
the tap as well is the next change; it was not made in this pass. The worst hold is now a scan link inside the band
(``rd_data[662]`` into ``bank_data[979]``, -78.6 ps), and hold repair still
stopped at its limit.

Top global routing
------------------

Global routing converged without overflow (M2 23%, M3 24%, M4 15%, M5 12%,
M6 7%, M7 13%). On the routed estimate the top read WNS -163.9 ps (TNS
-40.0 ns) and hold -106.6 ps before repair. Setup repair ended at -130.7 ps
(TNS -0.78 ns, 17 endpoints, the worst at a bank SRAM's ``wd_in``), and
hold repair added 14,382 buffers and ended at -112.4 ps on a bank SRAM's
``addr_in``. The stage took 34.4 minutes on 8 threads.

Detailed routing
----------------

Detailed routing is capped (``ROUTE_ITERATIONS_PORT`` and
``ROUTE_ITERATIONS_TOP`` in the Makefile; the router runs iterations 0 to
the cap), so that a run that does not converge still saves its database.

The partition's first run had a cap of 16. Violations and the time of each
iteration on 8 threads, from its log:

========== ====== ====== ====== ====== ===== ===== ===== ===== ===== ===== ===== =====
Iteration  0      1      2      3      4     5     6     7     8     9     10    11
========== ====== ====== ====== ====== ===== ===== ===== ===== ===== ===== ===== =====
violations 98,716 35,503 31,665 11,990 8,655 7,342 6,882 6,607 6,229 5,664 4,711 3,855
minutes    22.7   22.7   19.5   18.2   10.4  7.9   7.8   8.2   11.4  12.0  21.1  29.4
========== ====== ====== ====== ====== ===== ===== ===== ===== ===== ===== ===== =====

Iteration 0 left more violations than the second pass's (85,533), with
more wire on M2 to M4. From iteration 8 on each iteration took longer while
removing fewer violations, and the remaining five would not have ended in
this pass's time, so the run was stopped during iteration 12 and started
again with a cap of 3, which saves the database at about 12,000
violations.

The top's first run, with the cap of 16, had done 40% of iteration 0 after
28 minutes, so it was stopped and started again with a cap of 1. Its
iteration 0 left 37,674 violations and iteration 1 12,516; the stage took
139.6 minutes on 8 threads and saved ``build/oduxc/route.odb``.

Partition detailed routing, capped
----------------------------------

The partition's route stage with its cap of 3 ran again from the global
routing database and ended with 11,990 violations after iteration 3, the
same count as the capped-16 run at that iteration (98,716, 35,503, 31,665,
11,990), in 104.3 minutes on 8 threads.

Counted from ``build/oduxc_port/reports/route_drc.rpt`` in squares of
25 um, 5,355 of the 11,990 violations lie in one square, x 275 to 300 um
and y 50 to 75 um, and 9,058 in the six squares around x 275 to 325 um and
y 25 to 100 um (end-of-line keep-out 5,078, shorts 3,216, spacing 1,296
over the whole block; M4 4,063, M2 3,441, M3 3,068). That square holds 475
clock buffers (``clkbuf_``), 46 leaf buffers, 134 hold buffers and 580
reassembly cells, 544 um2 of cells in 625 um2 (87%, against 67% for the
whole block): the trees below the reassembly lanes' clock gates were built
there, next to the lane stores.

Routed timing on the extracted parasitics
-----------------------------------------

The change stage extracts the routed database first
(``build/oduxc_port/reports/eco_timing.rpt``): WNS -183.0 ps (TNS -130.4
ns) at SS and hold -190.1 ps (TNS -48.8 ns) at FF, one slew of 1,171 ps at
the ring reset synchronizer's input and one load 8 fF over its limit.

The worst hold path runs between two stores of reassembly lane 1, with the
launching register's clock at 488.9 ps and the capturing register's at
822.4 ps at SS. Two clock nets in the crowded square carry about 150 ps of
wire delay each, against 20 to 40 ps for their neighbours of the same
length: ``clknet_3_1_0_core_clk`` to ``clkbuf_5_5_0_core_clk`` (154.3 ps,
about 243 um of wire for four loads within 45 um of the driver) and the
gate ``_183714_``'s net to ``clkbuf_1_0__f__106997_`` (151.4 ps, about 198
um of wire for two loads within 13 um), with more than 100 um of each on
M5 (wire lengths summed over the routed segments of
``build/oduxc_port/route.odb``). The capturing branch's wires run several
times the distance between their pins, and it arrives 334 ps after the
launching one.

The change stage
----------------

``flow/eco.tcl`` (``make eco-port``, ``make eco-top``) takes a routed
database, extracts it, gives every tie load its own tie cell, repairs slew,
load, setup and hold on the extracted parasitics, places only the new and
resized cells (the others are locked), takes the wires off every net whose
pins changed, and routes those nets again: incremental global routing,
then detailed routing from the existing wires.

Its repairs on the partition, from ``build/oduxc_port/logs/eco.log``:
101 TIEHI and 9 TIELO cells for the two tie nets (102 and 10 loads), 302
buffers for 511 slew misses, setup from -177.0 to -110.5 ps (150
endpoints left, the worst ``scan_out[9]``; 5,380 cells resized, 3,256 of
them to a faster threshold voltage, 332 buffers), and hold from -190.1 to
+5.0 ps with 5,065 hold buffers. 9,239 cells were new or resized and
16,047 nets lost their wires. Its incremental global route then ran for 30
minutes on one thread without ending, and the stage was stopped.

On the top, a first trial with a wire length limit of 100 um split 6,440
routed nets into pieces without parasitics, and read a setup of -3.1 ps
that those pieces made look better than it was; the limit was taken out.
The stage then took the top from -248.8 to -144.7 ps (17 endpoints left,
the worst the ``rst_ring_n`` pin of partition 0), and hold from -75.9 to
+5.0 ps with 394 buffers, with 148 TIELO and 44 TIEHI cells for the tie
nets (149 and 45 loads). Its detailed route grew to 25 GB beside the
partition's 23 GB route stage on the 48 GB machine and was stopped by the
kernel before its first iteration had done a tenth.

Neither change stage finished, so both final stages start from the routed
databases, and the sign-off runs below judge those.

Open nets after routing
-----------------------

The partition's sign-off LVS found 5,523 open nets, among them
``net17428`` (``hold17428/Y`` on M1 does not reach ``wire14037/A``).
``scripts/check_routed.tcl`` counts the signal nets with two or more pins
and no wires in a routed database: 5,523 in the partition's, every one
driven by a hold buffer, which is the global route stage's count of hold
buffers, and 14,382 in the top's, the same number as that stage's hold buffers.

The cause is in ``flow/groute.tcl``: incremental global routing was started
after the hold repair and its detailed placement, so it saw no change and
gave the new nets no guides, and detailed routing left them without wires.
The stage now starts incremental routing ahead of the hold repair, and the
route stage runs the check after saving its database and fails on such a
net. The fix reroutes both levels from their global route stages, about
2.5 hours for the partition and 3 for the top on 8 threads, which did not
fit in this pass; the sign-off runs below judge the databases with the open
nets.

Final stages
------------

Both final stages ran from the routed databases (``FLOW_FINAL_FROM=route``):
extraction with the kit's rules, the SPEF, the netlist without physical
cells, and the GDS (``flow/gds.sh``), the top's merged with the
partition's. From ``build/*/reports/final_timing.rpt`` and
``runtime.txt``:

=============================== ================ ================
Final stage                     oduxc_port       oduxc
=============================== ================ ================
cell area (um2), utilization    23,579, 68%      316,757 with
                                                 macros, 75%
WNS at SS (ps)                  -183.0           -248.8
TNS at SS (ns)                  -130.4           -38.7
worst hold (ps)                 -190.1           -63.7
routing violations              11,990           12,516
signal nets without wires       5,523            14,382
GDS (MB)                        228              364
minutes on 4 threads            7.9              4.0
=============================== ================ ================

The partition's abstract and its three timing views (one corner a session)
took 8.9 minutes.

The top's worst setup path runs from ``band_reset`` to the reset register of
pair 7 through 40 hold buffers (-248.8 ps). Next come the map's ``slot_q``
and ``pick_q`` registers into bank SRAM addresses (-226 to -203 ps): the
padded map registers launch at 1,054.7 ps and the SRAM's clock pin
captures at 885.6 ps, so the SRAM clock pins sit about 170 ps before the
register tree that CH-8 padded (CH-11). ``rst_ring_n`` misses its bound to
partitions 0 and 1 by 142 ps, and the raw ``rst_core_n`` its bound to the
pending synchronizers of taps 0 and 1 by 21 ps. One TIELO cell drives 149
loads across the top (5.4 ns of slew), and one TIEHI in the partition
drives 102 loads, among them the ring node's reset synchronizers (1.17 ns).

Clock reports on the final databases
------------------------------------

``scripts/clock_reports.sh build/clock_reports port top`` with both final
databases and SPEFs (``CLOCK_PORT_DB``, ``CLOCK_TOP_DB``,
``CLOCK_PORT_SPEF``, ``CLOCK_TOP_SPEF``). Its first run crashed in every
session (signal 11 in OpenROAD's ``Graph::pinVertices`` on the first pin
arrival read after ``read_spef``); the report now updates timing once
before it reads arrivals. Figures from ``build/clock_reports``:

===================================== ============ ============ ==========
Figure                                SS           FF           Limit
===================================== ============ ============ ==========
partition core_clk insertion          844.2 ps     587.7 ps     595 ps
partition core_clk skew               359.2 ps     296.2 ps     80 ps
partition rx_clk insertion, skew      300.1, 53.5  196.2, 63.1  595, 80 ps
partition gated share                 89.1%        89.1%        80%
partition gate enables, setup         -173.8 ps    +229.0 ps    0
                                      (425 of
                                      2,104)
partition gate enables, hold          -4.0 ps      -14.0 ps     0
                                      (1)          (1)
top tap arrivals                      531.9 to     422.2 to
                                      580.0 ps     499.6 ps
tap spread                            48.1 ps      77.4 ps      20 ps
top register and SRAM insertion       1,232.6 ps   912.3 ps     595 ps
core_clk through a partition          1,472.1 ps   1,114.6 ps   595 ps
rx_clk through a partition            357.3 ps     222.6 ps     595 ps
top gated share                       98.8%        98.8%        80%
top gate enables, setup and hold      +23.8,       +422.0,      0
                                      +236.6 ps    +131.8 ps
SLVT share (both levels)              0%           0%           28%
===================================== ============ ============ ==========

The top's 19 gate enables now meet setup in func mode on routed wires
(the enable registers of partitions 0 to 3 and 6 and 7 missed after the
tree). The tap spread grew from 28.9 ps on placement parasitics to 48.1 ps:
the partition taps arrive at 568 to 580 ps and the pair and map taps of the
band at 532 to 578 ps. In shift mode every session fails its
``clock_reach`` items (for example 28,445 of the partition's 31,941
core_clk sinks without an arrival): OpenSTA passes no rising edge through
an ICG whose test enable is held at 1, so the gated registers are not
timed by this script in shift mode, and the shift-mode figures are left out
of the table. The sign-off command times them.

Sign-off runs
-------------

``signoff run signoff/oduxc_port.toml -j 6 --record`` started on the final
databases at 10:29 and ``signoff run signoff/oduxc.toml -j 6 --record`` at
11:05, side by side (the top's ``levels`` check needs the partition's run
to be a pass, which it cannot be on this pass). Logs are in
``build/signoff/NAME``.

The top's run was stopped by the kernel for memory after about 40 minutes:
its own process had grown to 36 GB, beside the partition's run, on the
48 GB machine. It had reported the checks below; mutants, routing, drc,
lvs, clocks, sdc, constrained, exceptions, levels, goals and record had
not reported.

=============== ==================================== ====================================
Check           oduxc_port                           oduxc
=============== ==================================== ====================================
lock, design,   pass                                 pass
bench,
coverage,
structure,
crossings,
equiv, rtl,
placement,
grid, antenna,
corners
size            100,290 cells against 72,000         pass
macros          pass                                 final abstract differs from the
                                                     early one that the top was routed
                                                     on (9 obstruction layers)
gatesim         not finished                         pass
sdc,            pass                                 not reported
constrained,
exceptions
routing         5,523 opens (CH-10) and the router's  not reported
                violations, 3 of 27 items pass
lvs             5,523 opens (CH-10), 314 shorts      not reported
                (VDD to VSS among them)
parasitics      5,523 nets without parasitics        14,382 nets without parasitics
electrical      2,831 pins over 320 ps at SS (worst  1,703 pins over at SS (worst 5.4
                1.17 ns, the shared TIEHI), 3 over   ns, the shared TIELO); 2,328 ports
                their load                           meet logic with no buffer
slack           setup -183.0 ps SS, hold -192.2 ps   setup -248.8 ps SS, hold -62.8 ps
                FF, pulse width -44.8 ps,            FF, recovery -20.8 ps (raw
                scan_out[9] output -165 ps           rst_core_n), tx5_valid -188 ps
drc             9 rules, 633 marks in 73 of 363      not reported
                sampled windows, those shown in the
                crowded square (CH-9)
clocks          port registers 110 ps from the mean  not reported
                arrival at SS (47 allowed); clock
                pin slew 487 ps at TT
power, ir       not finished                         no workload power: the workload
                                                     programs on a 2 ns ring_clk, and
                                                     the check takes it for the 8 ns
                                                     of mode func
=============== ==================================== ====================================

The bench's workload now takes ``+ring_program_ns=8`` to program the slice
at the ring's own period, and both configurations pass it to the power
check. With it the workload run passes at RTL (Verilator, 13.6 s, 177 us
simulated, 127.5 Gb/s a port, traffic from 126.6 us); the bench check with
its default runs passes 24 of 24, and the top's mutant check
(``--only mutants``, its own ``--out``) passes 2 of 2 with the changed
bench. The power check has not run again.

Every miss is a row of ``signoff/pending``, and so is every check that had
not reported, except mutants: the test command runs the mutant check on
both levels, where it passed at the end of the second pass, and a pending
row under a passing check fails the run. The rows that the second pass had
left for checks that now pass were removed.

Scan shift and flat timing
--------------------------

``make scan-shift-port`` on the partition's final netlist::

    19 chains, 34446 flops on chains, 34446 scan flops in the netlist, 6904 shift cycles, margin 64
    scan_shift: PASS (19 of 19 chains pass)

and its self-test caught the planted faults. The top's run (155 chains,
279,553 scan flops, 24,450 shift cycles, both final netlists in Icarus)
had simulated 1,000 cycles after about 25 minutes and was stopped; it
needs a faster simulator at this size.

Flat timing (``scripts/flat_timing.tcl``, both final netlists, the top's
SPEF and the partition's for each of the eight copies) linked 1,116,598
leaf cells. Its first session was stopped at 11 GB when the machine's free
memory fell to 3 GB beside both sign-off runs; the second, at SS in func
mode, ran after the top's run had stopped, in 45 minutes and 19 GB on 2
threads (``build/clock_reports_flat/flat.ss.func.rpt``). 58,301 drivers had
no parasitics and 7,645 only some; the nine blocks hold 58,566 nets without
wires (eight times 5,523 and 14,382, CH-10).

============================== ========================== ==========================
Figure, func mode              SS                         FF
============================== ========================== ==========================
core_clk setup                 -248.8 ps, 23,287 of       +14.3 ps
                               558,208 endpoints
core_clk hold                  -821.1 ps, 19,167 of       -650.3 ps, 34,914
                               508,896 (path not read)    endpoints (path not read)
rx clocks setup                -1,199 to -1,211 ps, 7     -804 ps at rx0, 7
                               endpoints a port (paths    endpoints (paths not read)
                               not read)
ring_clk setup, hold           +97.1, +53.3 ps            +319.5, -7.4 ps
rx clocks hold                 +38.1 ps                   +10.3 ps at rx0
boundary setup                 -94.1 ps, ``u_port4/       +128.0 ps
                               tx_valid`` to
                               ``tx4_valid``
boundary hold                  -21.8 ps, partition 2's    -55.3 ps
                               ``wr_data`` into its
                               pair's write register
core_clk insertion             1,377.0 ps (595 ps)        1,067.1 ps
hierarchy skew, SRAM pins in   736.9 ps (100 ps)          573.1 ps
partition skew, each copy      359.2 ps (80 ps)           294.8 ps at u_port0
rx_clk insertion, skew         251.5 ps, 51.7 ps          skew 61.2 ps at u_port0
============================== ========================== ==========================

The FF session ran at the end of the pass in 45 minutes
(``build/clock_reports_flat/flat.ff.func.rpt``); the shift mode has no
flat figures in this record.

Pictures
--------

``runs/oduxc_final.png`` and ``runs/oduxc_port_final.png`` show the GDS of
both levels on M2 to M7 (``scripts/gds_picture.py``; the top's with the
partition's layout merged in). ``runs/oduxc_groute.png`` and
``runs/oduxc_port_groute.png`` show both
levels' global routing databases (``scripts/layout_picture.py``, cells
coloured by unit, grey where no unit matches). At the top, the band's
grey cells crowd in two columns along its west and east edges. Counted by
name on that database (standard cells in the band, fillers left out):

============================= ======= ======= ============ =============
Band region                   Cells   Logic   Placement    Hold buffers
                                              and wire
                                              repeaters
============================= ======= ======= ============ =============
west, x below 60 um           13,702  5,836   4,032        3,214
middle                        17,121  2,846   12,404       1,090
east, x above 288 um          12,908  7,062   4,874        296
============================= ======= ======= ============ =============

Logic means cells named after the RTL (``u_``, ``gen_``, ``rd_``,
``bank_``, ``ring_``, ``map_`` or a synthesis number); the columns hold
mostly such logic and the place stage's repeaters.

Next
----

- Route both levels again from their global route stages with the fix of
  CH-10, so that no net is left without wires, and run the change stage
  with its incremental global route bounded (it ran 30 minutes on the
  partition's 16,047 changed nets).
- Spread the gated trees' buffers of the reassembly lanes at the
  partition's tree stage (CH-9), and judge the tree on routed clock wires.
- Pad the band's SRAM clock pins with its register trees (CH-11), and move
  each tap's enable logic to its tap.
- Let the bench program the slice at the signed-off ring_clk period when
  the power check asks for it, so that power and IR can be measured.
- Run the top's sign-off alone (its process grew to 36 GB), flat timing
  alone, and the top's scan shift in a faster simulator.

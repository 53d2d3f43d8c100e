Seventh pass: the top's detailed route, and trials for the next pass
====================================================================

This pass routes the top in detail on the sixth pass's databases, with the
revised grid, as the machine's largest job at a higher priority than the
trials beside it. Its chain is that of
commit 86e8582: no stage input changed, so the partition's databases and
sign-off run are the sixth pass's. Beside the top's route, trials ran
on branch ``exp-clock`` (commits d9cfd5c and 3cd3afc; the trial scripts
for timing in ``scripts/trials/``, commit 1f9f436), each in a build folder of
its own, for the partition's next pass. Session of 2026-12-22/23,
15 cores, 47 GB.

The top's detailed route
------------------------

``make route-top`` started at 23:32 from the sixth pass's global route
database (no overflow, setup -141.4 ps on the estimate, 8,571 hold
buffers), on 8 threads with ``ROUTE_ITERATIONS_TOP = 64``, the machine's
only large job. The router's violations after each iteration (from
``build/oduxc/logs/route.log``):

========= ============ ========== ========= ============ ==========
Iteration Violations   Minutes    Iteration Violations   Minutes
========= ============ ========== ========= ============ ==========
0         39,629       46.9       9         2,067        7.5
1         18,582       53.3       10        1,493        7.7
2         18,090       13.4       11        1,150        7.7
3         7,207        10.9       12        1,047        10.5
4         5,175        7.0        13        977          11.0
5         4,036        6.0        14        763          10.4
6         3,374        5.6        15        651          11.2
7         2,875        4.5        16        602          9.9
8         2,422        4.7        17        817          8.8
========= ============ ========== ========= ============ ==========

Iterations 18 to 25 then read 598, 535, 489, 474, 451, 425, 418 and 518
violations, at 4.5 to 11.5 minutes each and 25.7 minutes for
iteration 23.

The fourth pass's route had 53,924 violations after iteration 0 and
26,881 after iteration 1; this one 39,629 and 18,582. From iteration 12
on, each iteration took about 10 minutes with 25 to 30 minutes of
processor time, so fewer than three of the eight threads had work: the
last violations sit in a few regions that one worker each routes again.
Peak memory 24.6 GB.

At this pass's landing, five and a half hours after it started, the route
was in its iteration 26 with 518 violations, after falling by 2 to 10% an
iteration from iteration 13 and rising again in iteration 25; it writes no
database before it ends, so the top has no routed database yet,
and the routed trunk, the routed top's timing and the sign-off ir check
still wait for it. It runs on in the build folder, and its stage stamp
marks it done only if it ends. The regions that hold the last violations
are known only from the report that it writes at its end.

The partition's change stage, routed again in its guides
--------------------------------------------------------

In the sixth pass the change stage took off only the wires of the nets
whose pins changed, and its detailed route met 5,751,279 violations in
iteration 0, grew past 32 GB and stopped on a broken net. The trial
(``flow/eco.tcl`` and the new ``flow/eco_route.tcl`` on the branch) takes
off every signal wire once the incremental global route has ended, and
routes the block again inside its guides; the repair margins are 10 ps for
setup and hold, since slack moves when a block is routed again. A first
trial took the wires off before the incremental global route ended, and
that global route had not ended after an hour; taken off after it, the
global route took about two minutes.

On the sixth pass's routed partition (``build/oduxc_port/route.odb``, its
own extraction): the repair resized 986 cells and inserted 144 slew
buffers, 66 load-splitting buffers, 728 hold buffers and 110 tie cells
(1,743 new or resized cells, 3,410 nets changed); after repair the
estimate read setup +9.98 ps and hold +10.0 ps against the 10 ps margins,
from -105.1 and -9.0 ps. The repaired database (``eco_placed.odb``) was
saved, and its detailed route then ran alone on 6 threads.

The detailed route of the repaired partition converged: 68,249
violations after iteration 0, 16,434 after iteration 1, 45 after
iteration 5, and none after its last iteration, in 76 minutes on 6 threads
at a peak of 23.2 GB (``eco_route.log``). Its antenna check found no
violation, and its check of open nets passes.

Timing on the rerouted database's own extraction (``eco_check.rpt``,
``eco_paths.rpt`` in the trial's folder):

======================================== ================ ================
Partition                                routed (sixth)   change stage,
                                                          routed again
======================================== ================ ================
setup at SS, worst and total             -105.1 ps,       -147.0 ps,
                                         -12.0 ns         -4.87 ns
hold at FF, worst and total              -9.0 ps,         -8.3 ps,
                                         -48.7 ps         -8.3 ps
slew pins over 320 ps at SS, worst       worst 460.4 ps   10 pins, 329.5 ps
detailed route violations                1 (M2 short)     0
======================================== ================ ================

The route now works, but the repair does not survive it. The worst setup
path runs from ``u_segmenter.s4_chan[0]`` through three load-splitting
BUFx2 buffers that the repair added (``split21030`` to ``split21028``,
slews of 132 to 206 ps once routed), and its launch clock arrives 45 ps
after its capture clock. The worst hold path is a scan path between
segmenter stores whose clocks moved by about 18 ps. Every wire was taken
off, the clock tree's too, so the tree was routed again and its skew
changed under the repair. The next trial keeps the clock nets' wires,
leaves load splitting out of the change stage, and repairs a second time
on the rerouted database.

A third trial repaired setup on the same routed partition by threshold
voltage and size alone, with no new cell, so that no wire would have to be
routed again (``repair_timing -setup -skip_buffering -skip_gate_cloning
-skip_pin_swap -skip_size_down -skip_buffer_removal -match_cell_footprint``
on the routed database's extraction, in a session that saved nothing). It
changed 1,107 cells (the resizer counts 1,030 threshold swaps, RVT to LVT,
and 297 size-ups): setup went from -105.1 ps (484 endpoints, TNS -12.0 ns)
to -33.3 ps (4 endpoints, TNS -64.6 ps); hold stayed at -9.0 ps, and 729 slew
pins remain over the limit. A threshold swap keeps the cell's
layout and pins, so it needs a new GDS but no new route; whether the
size-ups keep their footprints was not checked. Without
``global_route -start_incremental`` ahead of it, the resizer stopped twice
with a segmentation fault, the second time in the global router's callback
on a size-up.

Partition tree stage trial
--------------------------

The synthesis gate threshold goes back to four registers (``clockgate
-min_net_size 4``), and a leaf buffer that drives gates as well as
registers is padded at its registers' clock pins, so that the gates below
it keep their arrival (the sixth pass left such buffers alone, and their
free registers were the earliest). The branch builds the partition from
synthesis through the tree stage in ``/var/cache/oduxc/build-exp``. The
project's clock report on the trial's ``cts.odb`` (placement parasitics,
clock wires on M5):

======================================== ================ ==================
Partition, tree stage                    sixth pass, SS   trial, SS (FF)
======================================== ================ ==================
scan netlist area                        20,431 um2       19,967 um2
partition die                            332.21 x 108.00  328.75 x 106.38
leaf gates after the split               3,907            5,289
core_clk insertion                       401.9 ps         397.3 (229.0) ps
core_clk skew (80 ps allowed)            116.3 ps         61.4 (34.5) ps
rx_clk skew (80 ps allowed)              74.8 ps          79.3 (70.0) ps
gate enables below zero                  91 setup,        63 setup at SS,
                                         -30.3 ps         -19.5 ps; hold met
gated share inside the partition         77.0%            89.1%
SLVT share                               0%               0%
======================================== ================ ==================

With the rx input branch at most 70 ps early, as in the sixth pass, the
first run of the trial read 102.0 ps of rx_clk skew at SS: the branch stood
about 80 ps below the clock's median, with the padding's tolerance, and the
latest rx_clk registers 22 ps above it. The branch now stands at most 45 ps
early, and the top has about 25 ps more hold to give each rx input
(CH-13). All 63 enables that miss setup are launched by
``u_reassembly.e3_first[1]``, clocked at 371.9 ps, into leaf gates clocked
at 319 to 323 ps. Insertion is unchanged: the tree has seven buffer levels
above the leaf gates (a BUFx16f root, five levels of BUFx12f, one of them a
single-fanout repeater, and 694 BUFx8 leaf drivers on the sixth pass's
tree). The partition's die of 328.75 x 106.38 um gives the top an outline
of about 348.19 x 1,218.78 um (424,370 um2), inside the goal of 424,400.

The trial's partition was routed only after the change stage's trial
ended: its global and detailed routes started at 04:25 beside the top's
route, on 6 threads, and had not ended at this pass's landing.

What was not run
----------------

- The top's change, final and sign-off stages, flat timing, the clock
  reports on a routed top, its scan shift, and ``make views`` on real final
  databases: they wait for the top's routed database.
- The partition's sign-off run at this commit: started beside the top's
  route, it was stopped by the kernel for memory (its own process held
  11 GB and two Verilator compiles 17 GB). Its inputs are those of the
  sixth pass's full run, whose figures stand.
- ``make signoff`` from a clean checkout, ``signoff run --release`` and the
  1.0 tag: a full run of both levels takes about six hours (2 h 47 min for
  the partition in the sixth pass, and the top's drc alone over two
  hours), more than this session had beside the top's route.
- The buses over the stacks (closure finding 7), the trunk's taper at the
  port, and a shallower partition tree.

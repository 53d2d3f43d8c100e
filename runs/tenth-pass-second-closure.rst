Tenth pass, second closure: repeaters with a whole re-route, top taps
=====================================================================

Session of 2026-12-25, 15 cores, 47 GB, on the tenth pass's databases,
which the build cache kept. The partition's RTL is that of the tenth pass;
its flow up to the swap stage is that of commit 0cd5ca5
(runs/tenth-pass.rst, runs/tenth-pass-closure.rst).

Repeater stage with a whole re-route
------------------------------------

``make fix-port`` (``flow/fix.tcl``, 8 threads) on the swap stage's
database, which missed setup by 29.7 ps on one endpoint and had 7 pins over
the 320 ps slew limit at SS. Changes to the stage of the last session, where
each of four detailed routes stopped with DRT-1231 on a pin of an unchanged
net:

- Every signal and clock wire comes off after the incremental global route
  has ended, and the block is routed again inside its guides, as the change
  stage does and as the sign-off command's notes on closing advise for
  DRT-1231 on a routed block. The retry loop and the rerouting of the
  neighbours' nets are gone.
- A net takes a repeater when a pin on it is over the limit or within
  20 ps of it, since the whole re-route moves wires. On the swap stage's
  database, with its parasitics, a scratch session found 7 pins over
  320 ps and 23 more within 20 ps, 5 of them within 5 ps, on 12 nets; 72
  pins were over 280 ps and 217 over 260 ps.
- A port's clock load takes the port repeater only when it is over the
  limit itself, so ``rx_clk_input_root`` (293.9 ps) stays on the port and
  only ``clkbuf_0_rx_clk`` (334.3 ps) moves behind the repeater.

What the stage did: 11 BUFx12f repeaters on 11 signal nets (among them
``net29608`` with 32 loads moved behind its repeater and the scan enable
tree's ``net13287``) and a BUFx12f at the ``rx_clk`` port. 1,122 fillers
came out around the 12 targets; the port repeater found no room in two
placement rounds, which took out 2,350 and then 7,292 more, and was then
legalised 24.0 um from its target. 167,635 wires came off, and 10,755
fillers went in. The stage's log prints, for each repeater, the loads moved
behind it and then the loads left on the original net after the insertion
(``32 of 15 loads``), not the net's load count before it.

Detailed route: 11 iterations, 97,651 violations after iteration 0, 24,357
after the first, 0 after the last; 35.1 GB at its peak, as in the change
stage. No antenna violation, and every net with two or more pins has wires.
The stage took 134.1 minutes in all.

============================== =============== ================= ================
Partition at SS (ps)           swap stage      fix, routed       fix, after swap
============================== =============== ================= ================
Setup WNS                      -29.7           -9.3              +5.4
Setup TNS (ns)                 -0.030          -0.010            0
Hold WNS                       +2.97           +3.36             +3.36
Worst slew (limit 320)         474.5           318.4             318.4
============================== =============== ================= ================

The swap round took 13 cells to a lower threshold for setup and needed no
slew swap. The worst slew pin, ``_159253_/B``, is 1.6 ps under the limit.

The final stage (``make final-port``, ``FINAL_FROM = fix``, 5.8 minutes)
reads setup +5.43 ps and hold +3.36 ps, 31,285 um2 of cells at 66%
utilization.

The partition's final database, cells coloured by unit
(``scripts/layout_picture.py``, 600 pixels); only the repeaters moved
against the tenth pass's picture:

.. image:: oduxc_port_final.png

The whole sign-off run of the partition
---------------------------------------

``make signoff-port SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on the
repeater stage's final database started at 07:09. By 08:10 it had passed
lock, size, structure, placement, design, bench, coverage, equiv, rtl,
mutants (survivors 9 and 92, as before), drc (1,213 s, 99 of 494 windows),
crossings (3,266 s) and grid (3,661 s). At 08:36 the kernel's
out-of-memory killer stopped the command itself (10.4 GB): its power
check's activity simulation was compiling four units at up to 9.1 GB each
while the top's global route (7.2 GB) and the partition's scan shift
self-test ran beside it. The run gave no verdict, and a second whole run
started at 09:02 with 10 cores and the machine to itself, with 16 GB of
swap added to the machine.

The second run, on the same final database, had by 11:34 passed lock,
size, structure, design, bench, coverage, equiv, rtl, placement, lvs
(1,300 s), crossings (1,415 s), drc, parasitics (7,448 s), corners and
grid, and by 12:11 mutants. Its slack and electrical checks passed every item of their own:
each failed only on the pending list, whose rows for them were no longer
needed ("nothing fails under the pending row ...: remove the row"), and
the rows are taken out. Its timing reports (``timing/MODE/CORNER``):

=========== ============== ============== ==============
Mode        SS             TT             FF
=========== ============== ============== ==============
func setup  +11.3 ps       +282.1 ps      +408.9 ps
func hold   +20.6 ps       +12.2 ps       +4.2 ps
shift setup +11.3 ps       +282.1 ps      +408.9 ps
shift hold  +20.6 ps       +12.2 ps       +4.2 ps
=========== ============== ============== ==============

The worst slew at SS is 318.4 ps at ``_159253_/B``, 1.6 ps under the
limit. The run's other checks (routing, clocks, sdc, constrained,
exceptions, gatesim, power, ir) had not ended at 12:11, when the session's
time ran out, so the run gives no verdict.

The partition's scan shift on the new final netlist (``make
scan-shift-port``) passed before that: all 19 chains shift, and the
self-test's planted faults fail in Icarus and Verilator. ``make
abstract-port`` (8.3 minutes) wrote the LEF and the SS, TT and FF views
from the new final database.

The top: the taps' enable OR as a kit cell
------------------------------------------

The last session traced the top's worst setup path after global route to
synthesis, which merged each tap's ``hold_open || condition ||
pending_sync`` into the band controller's open-condition gates at the
centre of the die, so that each pending flag ran from its tap to the centre
and back. The tap's RTL now instantiates the OR as a kit cell
(``OR3x1_ASAP7_75t_R``, or ``OR2x2_ASAP7_75t_R`` where a pair tap has no
pending flag), which synthesis can't merge, and the place stage fixes it
at its tap point with the tap's other cells (the prefix match of
``seed_taps``). The function is unchanged: the bench, coverage and mutant
checks pass on it (below), and ``make reset-x`` passes with models of the
two cells. The figures below come from ``make cts-top`` on the early views
of the partition, with ``rst_core_n`` on the south edge and the tree
stage's wire rules as before (the rules changed next).

============================ ======================= ======================
Top at SS (ps)               taps fixed, merged OR   kit-cell OR
============================ ======================= ======================
Placement WNS                -577.6                  -365.1
Placement TNS (ns)           -23.4                   -21.6
Tree stage WNS               -843.1                  -395.3
Tree stage TNS (ns)          -99.3                   -110.0
Tree stage hold WNS          +3.91                   +2.80
============================ ======================= ======================

The tree stage's TNS still carries the tie nets' slews of up to 7.8 ns,
which the global route stage's tie repair splits. A placement-estimate
session on that tree stage (scratch, 4 threads) found the worst paths in two
groups:

- The raw ``rst_core_n`` to the tap pending synchronizers' resets: from its
  pin on the south edge to the tap of partition 0, about 1,250 um, 1,133 ps
  against the 940 ps bound (-173.7 ps on that estimate).
- The partitions' ``wr_data`` to the bank pairs' write registers and the
  SRAMs' ``wd_in`` and ``addr_in``, up to -521.3 ps on that estimate, the
  open ``buses`` row.

Global route on that tree stage was stopped after 8.5 minutes at 7.0 GB,
since the repeater stage's detailed route beside it had reached 35.8 GB and
the machine had 5 GB left.

A trial then moved ``rst_core_n`` to the west edge beside the band, with
``rst_ring_n``, whose loads would lie about 600 um away at most. Its place
stage (run after the repeater stage, for memory) read -1,663.0 ps, TNS
-342.2 ns: the reset synchronizer and the band controller's gates that take
its reset followed the pin, so that a partition tap's open condition ran
from ``u_band_ctrl.cal_previous[0]`` through an AND4 at x = 4.2 um, y =
696.9 um, beside the pin, and a NAND2 at x = 65.2 um, then over about 30
repeaters to the tap (2,543.8 ps of arrival). The ring reset read -992.9 ps
to partition 7. The move was reverted; the core reset's reach to the far
taps stays open.

The tree stage also no longer puts non-default rules where global route
dropped them in the last session after 50 rounds each: the tree builder now
runs with ``-apply_ndr none``, and the trunk's double width stays off nets
that lie within the band's rows (the root net and the trunk's last stage
to it among them). The tree stage's log reads "Trunk rule on 25 nets, none
on 22 within the band".

Place, tree and global route then ran again on the reverted floorplan
(``make groute-top``, 8 threads, niced beside the sign-off run; place 12.5,
tree 8.2 and global route 42.8 minutes). The place stage repeated its
-365.09 ps exactly.

============================ ================= ================= =====================
Top at SS (ps)               placement         tree stage        global route
============================ ================= ================= =====================
Setup WNS                    -365.1            -395.1            -363.5
Setup TNS (ns)               -21.6             -117.2            -109.8 before repair,
                                                                 -23.8 after
Hold WNS                     n/a               +1.75             -108.8 before repair,
                                                                 +9.97 after (its
                                                                 estimate)
Cell area with macros (um2)  418,391           422,057           not counted
============================ ================= ================= =====================

Global route ended without overflow after 11 extra rounds (M2 25.4%, M3
24.8%, M4 16.4%, M5 12.2%, M6 8.3%, M7 11.8% used), and dropped no
non-default rule; the last session's took 112.5 minutes. Its repair left
512 endpoints below zero, the worst ``gen_pair[6].u_pair.write_valid_q``
(the write bus from the partitions), and put in 961 hold buffers. The
figures after repair are the repair's own log; the stage's report is read
before it.

The top after global route, cells coloured by unit
(``scripts/layout_picture.py``, 400 pixels):

.. image:: oduxc_groute.png

Mutant survivor of the new RTL
------------------------------

A run of the function checks on the new RTL (``signoff run
signoff/oduxc.toml --only lock,design,bench,mutants,coverage,...``, 3
cores, scratch folder) passed lock, design, bench (24 of 24 runs), coverage
(lines 958 of 962, branches 410 of 414) and mutants (29 of 30 over all
modules, 17 of 20 in control logic). The checks that need a final top
failed for want of one. The new survivor, 13, inverts ``hold_open`` at pair
1's kit-cell OR; doc/verification.rst gives the reason why no output shows
it. A probe with the mutant in every pair tap passed ``make reset-x``: in a
four-state simulation the gated clock passes unknown edges while its
enable register is unknown, and those edges reset the registers. A
four-state check of the SRAM enables after reset was tried in the reset
simulation and taken out again, since it did not catch the mutant.

What was not run
----------------

- The top's views, detailed route, final stage and sign-off on this
  global route database.
- The top's stages after the tree stage's comments were corrected (commit
  0bde6bf): the stage's input hash follows its script's content, so the
  next ``make groute-top`` builds the tree and global route again; the
  figures above come from the same code.
- Flat timing and the clock reports of both levels, which wait for a final
  top.

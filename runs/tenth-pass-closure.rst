Tenth pass, closure: repeater stage, whole sign-off run, top taps
===================================================================

Session of 2026-12-24 (second session that day), 15 cores, 47 GB, on the
tenth pass's databases, which the build cache kept. The RTL is that of
commit ddf0b28; the partition's final database is the one of the tenth
pass (flow of commit 0cd5ca5, ``FINAL_FROM = swap``), described in
runs/tenth-pass.rst.

Repeater stage on the routed partition
--------------------------------------

``make fix-port`` (``flow/fix.tcl``, 8 threads) on the swap stage's
database. Changes to the trial of the last session:

- Only the fillers within 6 um and three rows of each new cell's target
  come out (627), and more in wider windows where a cell finds no room
  (1,350 and then 4,434 more for the port repeater, which legalisation
  then put 24 um from its target), so that the other cells keep the
  neighbours with which their pins were accessed.
- The clock root ``clkbuf_0_rx_clk``, which the ``rx_clk`` port drives
  over 110 um (the timing constraints drive each input with a BUFx2), gets
  a BUFx12f at the port's nearest load, the rx branch's own root buffer.
- The signal nets of the 126 cells beside the new ones lose their wires
  too: 306 nets were routed again around 6 repeaters and the port
  repeater.
- A pin that the detailed router finds without an access point
  (DRT-1231) is read from the router's log of the attempt, its net loses
  its wires, and the route runs again, as the sign-off command's notes on
  closing advise. The router's error message itself names no pin.

Result: no attempt ended. Each stopped with DRT-1231 on a pin of a net
that the stage had not changed, each time another:

======= ==================================================== ===========================
Attempt Pin without an access point                          Where the router stopped
======= ==================================================== ===========================
1       ``u_segmenter.g_lane[13].g_word[0].store[78]/SE``     iteration 0, by 20%
2       ``u_ingress_buffer.entry[10954]/D``                   iteration 0, after 70%
3       ``u_ingress_buffer.entry[11759]/SE``                  iteration 0, after 90%
4       ``u_ingress_buffer.entry[8135]/D``                    iteration 1 (12,103
                                                             violations after iteration 0)
======= ==================================================== ===========================

Each attempt took about 20 minutes at up to 35.6 GB, most of it in pin
access. The fifth was stopped, and the stage stays outside the chain
(``FINAL_FROM = swap``).

What was read about the cause: none of the four pins lies within a window
whose fillers came out (``store[78]`` stands at (91.5, 15.9) um, the
nearest target at (80.9, 30.8) um), and the first pin failed in the same
way in the last session's trial, which had taken out and placed again
every filler. A separate session on the swap stage's database ran
``pin_access`` alone (7 threads, 14 minutes): every one of the 656,293
signal pins then had a preferred access point in the database. So the
pins have access points when the router computes them afresh, and lose
them only in the router's pass over a routed database; the mechanism was
not traced further. The sign-off notes' other remedy, taking every wire
off and routing again inside the guides, is what the change stage does
(102 minutes of detailed route in the tenth pass), and did not fit before
the whole sign-off run below.

The whole sign-off run of the partition
---------------------------------------

``make signoff-port SIGNOFF_FLAGS=--record`` (8 jobs) on the tenth pass's
final database (``FINAL_FROM = swap``), started at 22:59, beside the top's
stages, the scan shift runs and the partition's abstract. The checks that
had ended when this record was written, with their elapsed seconds:

- Pass: lock (0), size (43), structure (75), design (93), equiv (147),
  bench (176), coverage (223), rtl (1,130), grid (1,195), lvs (1,269),
  placement (1,472), parasitics (10,005), corners (10,017), drc (12,147),
  crossings (15,059: the mended netlist with the narrowed reset entries),
  mutants (16,062).
- Open, under their pending rows: electrical (9,998 s), 7 of 13 items: the
  slew items, 7 pins over 320 ps at SS, 5 at TT and 6 at FF in func mode
  and the same pins in shift mode, the worst 474.5 ps at ``_161843_/B``;
  slack (10,017 s), 35 of 36 items: setup in func mode at SS, -29.7 ps on
  1 of 107,348 endpoints (``u_segmenter.s4_offset[2]`` to
  ``u_segmenter.s5_lanes[112]``). Hold, and setup in every other mode and
  corner, are met.
- N/A: antenna (the kit has no antenna rules), macros, rebuilt, frozen.
- Not ended when this record was written (03:40, 16,860 s into the run):
  routing, clocks, sdc, constrained, exceptions, gatesim, power, ir. The
  session's time ran out before them, so the run gives no verdict and
  runs/signoff.csv keeps the ninth pass's rows.
  The ninth pass's whole run took 11,817 s; this one ran slower beside the
  other runs (slack at 10,017 s against 4,646 s).

Scan shift and timing views of the partition
--------------------------------------------

On the final netlist of the tenth pass (``make scan-shift-port``, Icarus):
19 chains in 3 clock domains, 49,986 flops on chains and 49,986 scan flops
in the netlist, 8,856 shift cycles with a margin of 64; all 19 chains
shift (simulated in 865 s). The self-test on a copy with three planted
faults (a tied scan enable on chain 0, a tied scan input on chain 16, a
flop left out of chain 17) fails each of them in Icarus and in Verilator.

``make abstract-port`` (9.6 minutes, 4 threads, one session a corner)
wrote the partition's LEF and its SS, TT and FF timing views from the
final database, for the top's views stage.

The top: tap cells fixed at their tap points before placement
-------------------------------------------------------------

The tenth pass's top missed setup by 532.8 ps after its tree. The paths,
read from the tree and placement stages' reports:

- The worst (-532.8 ps after the tree, -577.6 ps at placement) run from a
  tap's pending synchronizer (``gen_port_tap[7].u_tap_partition.
  gen_pending.u_pending_sync.q``) through about 1 ns of buffered wire to
  an AND5 and a NAND2, and back to the same tap's enable register.
  Synthesis merges the enable's OR of the pending flag into gates of the
  band's open condition, and placement put those gates with the band's
  logic, up to 500 um from the tap.
- The tree stage places each tap's gate, enable register and pending
  synchronizer at its tap point only after placement, so placement had
  optimised the taps' logic for other positions.
- The slews of up to 8.06 ns in the tree stage's report are not on the
  reset. They are the nets of two tie cells that synthesis leaves one a
  level: a TIELO driving the 16 output buffers of ``tx<p>_chan[5:4]``
  across the die, and a TIEHI driving 26 SETN pins (those of the pending
  synchronizers among them) and 2 data pins. The global route stage splits
  every tie net (``repair_tie_fanout -separation 1``), so they do not
  reach the routed top.
- The reset paths from ``rst_core_n`` to the synchronizers' RESETN pins
  (-417.0 ps after the tree against their 940 ps bound) cross up to
  1.1 mm of die on the placement estimate's wire values.

Change: the place stage now starts with each tap's gate, enable register
and pending synchronizer fixed at legal sites beside its tap point
(``flow/oduxc/taps.tcl``, called at the end of the grid stage), and the
tree stage sets them free before it moves them as before. The tap points
now come from one procedure that both stages use.

A first version also fixed the gates between the pending synchronizer and
the enable register (the AND5 and NAND2 of each tap) at the tap. Its
placement read -1,505.5 ps (TNS -343.4 ns), against -577.6 ps (TNS -23.4
ns) with only the taps' own cells fixed: those gates also take the band's
open condition, and fixed at eight far taps they pulled the map's logic
apart (``u_map.read_page_q`` to ``u_map.pick_q[62]`` at -1,183.3 ps). That
version was taken out.

Result, on the partition's early views as before (``make pdn-top
place-top cts-top``, grid 8.1, placement 10.9 and tree 7.1 minutes, 4, 8
and 8 threads; the placement repeats to the picosecond at 8 threads):

=========================== =================== ===================
Top (ps unless named)       tenth pass          taps fixed first
=========================== =================== ===================
placement WNS / TNS (ns)    -365.1 / --         -577.6 / -23.4
tree WNS / TNS (ns)         -532.8 / -103.2     -843.1 / -99.3
tree hold                   +2.59               +3.91
worst reset path (tree)     -417.0              -221.2
cell area, um2 (tree)       421,869             421,609
=========================== =================== ===================

The reset paths gained 196 ps and TNS a little, but the worst path is
still the pending flag's, now -843.1 ps from ``gen_port_tap[1]``: the AND5
and NAND2 still stand with the band's logic, about 880 ps of wire and
buffers from the tap each way, and the enable register's clock arrives
188 ps before the synchronizer's on the tap's free branch (1,131.8 ps
launch, 943.5 ps capture, recovered by clock reconvergence pessimism).
Fixing the taps moved the flag's two ends apart rather than together. The
cause is the merged logic, not the placement of the tap: the pending
flag's OR has to stay in the tap's own gates, which takes synthesis
keeping the tap module whole (the flow synthesises each level flat). That
changes the synthesis script that the partition shares, and so reruns
the partition from synthesis, which this session did not start. The tap
change stays in the flow, since the tree stage places the taps' cells at
the same points anyway and its reset paths are better; the top's setup
target stays open with this as the first of its attempts on the mended
RTL.

Global route of the top (``make groute-top``, 8 threads) on this tree
stage ran its 50 extra congestion iterations three times over, turning
off the double-width rule on two clock nets (``clock_trunk_5_clk`` and a
leaf net of a band tap) between rounds, and was stopped after 55 minutes
as not converging. The tenth pass's top global route in the last session
had not ended either.

A diagnostic run in a scratch folder then routed the same tree stage
database with the stage's layers and adjustments, 10 extra iterations a
round and the congestion allowed (4 threads, 34 minutes). The router
turned off the double-width rule on 7 clock nets, one a round
(``clknet_0_clock_local_1_gated``, ``clock_pair7_gated``,
``clknet_0_clock_local_3_gated``, ``clock_trunk_5_clk``,
``clock_middle_clk``, ``clock_root_clk``,
``clknet_1_1_1_clock_local_4_gated``), and then ended with no overflow on
any layer: M2 24.2%, M3 22.4%, M4 12.6%, M5 8.2%, M6 6.4%, M7 12.9% of
resources used, 3,004,118 um of wire over 78,674 nets. So the overflow is
local to the trunk's and the band taps' double-width clock nets on M6 and
M7 around the root, not in the channels, and the stage would have ended
after about seven rounds: it was converging, slowly. Where those nets
meet the M6 and M7 straps of the grid was not read from the layout.

The stage then ran again (``make groute-top``, 8 threads) and ended after
112.5 minutes with no overflow on any layer (M2 24.3%, M3 22.4%, M4 13.0%,
M5 8.1%, M6 6.6%, M7 12.9% used). On the global route estimate, before
the stage's repair: setup -635.1 ps at SS (TNS -77.0 ns, 1,246 endpoints),
hold -61.9 ps. The repair resized 2,878 cells and inserted 337 buffers,
which left 117 endpoints below zero (TNS -14.9 ns) and the worst, the
pending flag of ``gen_port_tap[1]``, unchanged at -635.1 ps; 1,565 hold
buffers left hold at -47.1 ps (from the stage's log; the stage's report
holds the figures before repair only).

What was not run
----------------

- The repeater stage to its end, and the final stage and sign-off on its
  result.
- The partition's clock report (it needs the final top).
- The top beyond its global route: views, detailed route, sign-off.
- Flat timing, ``make views``, a clean-checkout ``make signoff``.

Runs
====

One row per run that decided something, newest last. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the setup uncertainty, on placement
parasitics where the stage is placement. Hold comes with the clock tree,
and overflow and DRC counts with routing.

==================================== ============ =============== ========= ========= ====== ========== ======= ==========================
Run                                  Level        Stage reached   WNS (ps)  TNS (ns)  Hold   Overflow   DRC     Area (cells, um2)
==================================== ============ =============== ========= ========= ====== ========== ======= ==========================
first-synthesis, 32 channels         oduxc_port   synthesis       n/a       n/a       n/a    n/a        n/a     165,871 cells, 25,597
first-synthesis, 16 channels         oduxc_port   synthesis       n/a       n/a       n/a    n/a        n/a     99,467 cells, 15,535
partition-placement-two-word         oduxc_port   placement       +5.2      0         n/a    n/a        n/a     142,102 cells, not saved
top-placement-early-abstract         oduxc        placement       -1426     -136.4    n/a    n/a        n/a     93,277 cells, 282,747
partition-placement                  oduxc_port   placement       -8.0      -0.034    n/a    n/a        n/a     169,714 cells, 25,240
top-placement                        oduxc        placement       -1172     -747.3    n/a    n/a        n/a     109,018 cells, 315,394
first-full-pass                      oduxc_port   global route    -273.1    -16.5     -0.7   remained   n/a     184,537 cells, 28,251
first-full-pass                      oduxc        clock tree      -3612     -1160.2   -1298  n/a        n/a     315,641 um2 with macros
second-full-pass                     oduxc_port   placement       -8.2      -0.135    n/a    n/a        n/a     111,323 cells, 20,047
second-full-pass                     oduxc_port   clock tree      -20.8     -1.58     -53.1  n/a        n/a     135,563 cells, 23,751
second-full-pass                     oduxc_port   detailed route  -25.2     -0.025    -66.8  0          3,860   155,176 cells
second-full-pass                     oduxc        placement       -369      -21.8     n/a    n/a        n/a     311,891 um2 with macros
second-full-pass                     oduxc        clock tree      -426      -67.3     -209   n/a        n/a     314,706 um2 with macros
second-full-pass                     oduxc        detailed route  -255      -54.5     -194   0          29,200  not saved
third-full-pass                      oduxc_port   clock tree      -39.8     -3.98     -2.6   n/a        n/a     126,715 cells, 23,112
third-full-pass                      oduxc_port   global route    -105      -50.5     n/a    0          n/a     not counted
third-full-pass                      oduxc        clock tree      -346.7    -43.4     -80.8  n/a        n/a     315,758 um2 with macros
third-full-pass                      oduxc        global route    -130.7    -0.78     -112   0          n/a     not counted
third-full-pass                      oduxc_port   final           -183.0    -130.4    -190.1 0          11,990  23,579 um2, 68%
third-full-pass                      oduxc        final           -248.8    -38.7     -63.7  0          12,516  316,757 um2 with macros
fourth-full-pass                     oduxc_port   clock tree      -15.4     -0.21     -0.03  n/a        n/a     122,196 cells, 21,294
fourth-full-pass                     oduxc_port   global route    +0.004    0         +10.0  0          n/a     not counted
fourth-full-pass                     oduxc_port   final           -188.7    -21.3     -91.9  0          2,773   21,691 um2, 63%
fourth-full-pass                     oduxc        clock tree      -452.0    -51.6     -83.7  n/a        n/a     316,328 um2 with macros
fourth-full-pass                     oduxc        global route    -136.6    -1.53     -72.1  0          n/a     not counted
fourth-full-pass                     oduxc        final           -444.2    -57.6     -52.7  0          26,881  317,055 um2 with macros
fifth-full-pass                      oduxc_port   placement       -4.3      -0.127    n/a    n/a        n/a     111,341 cells, 20,048
fifth-full-pass                      oduxc        placement       -9.7      -0.021    n/a    n/a        n/a     76,881 cells, 312,900 um2
fifth-full-pass                      oduxc_port   clock tree      -33.8     -4.54     -0.89  n/a        n/a     125,689 cells, 22,258
fifth-full-pass                      oduxc_port   global route    -129.5    -15.2     +10.0  0          n/a     not counted
fifth-full-pass                      oduxc_port   final           -435.9    -151.2    -209.5 0          6,526   22,722 um2, 66%
fifth-full-pass                      oduxc        clock tree      -276.3    -105.5    -160.3 n/a        n/a     109,409 cells, 316,624
fifth-full-pass                      oduxc        global route    -173.7    -11.4     -48.4  stopped    n/a     not saved
seventh-pass, tree stage trial       oduxc_port   clock tree      -29.6     -4.56     +3.1   n/a        n/a     121,817 cells, 22,029
seventh-pass, change stage trial     oduxc_port   detailed route  -147.0    -4.87     -8.3   0          0       not counted
eighth-pass                          oduxc        global route    -305.5    -7.46     -50.7  0          n/a     not counted
eighth-pass                          oduxc_port   final           -59.9     -0.51     +0.9   0          22,548  22,633 um2, 66%
ninth-pass                           oduxc_port   final           +6.2      0         +1.0   0          0       22,633 um2, 66%
tenth-pass, first store              oduxc_port   placement       -191.4    -1,178    +4.9   n/a        n/a     143,838 cells, 27,609
tenth-pass                           oduxc_port   clock tree      -22.3     -1.40     +0.7   n/a        n/a     162,318 cells, 30,527
tenth-pass                           oduxc_port   global route    -4.0      n/a       +10.0  0          n/a     165,628 cells
tenth-pass                           oduxc_port   final           -29.7     -0.03     +2.97  0          n/a     31,282 um2, 66%
tenth-pass, closure, taps fixed      oduxc        clock tree      -843.1    -99.3     +3.91  n/a        n/a     421,609 um2 with macros
tenth-pass, closure, taps fixed      oduxc        global route    -635.1    -14.9     -47.1  0          n/a     not counted
tenth-pass, second closure, fix      oduxc_port   final           +5.4      0         +3.36  0          0       31,285 um2, 66%
tenth-pass, second closure, OR cell  oduxc        placement       -365.1    -21.6     n/a    n/a        n/a     418,391 um2 with macros
tenth-pass, second closure, OR cell  oduxc        clock tree      -395.1    -117.2    +1.75  n/a        n/a     422,057 um2 with macros
tenth-pass, second closure, OR cell  oduxc        global route    -363.5    -23.8     +9.97  0          n/a     not counted
tenth-pass, third closure, repeaters oduxc        placement       -148.7    -0.40     n/a    n/a        n/a     415,662 um2 with macros
tenth-pass, third closure, repeaters oduxc        clock tree      -282.4    -70.3     +3.94  n/a        n/a     418,953 um2 with macros
tenth-pass, third closure, repeaters oduxc        global route    -202.8    -8.5      +10.04 0          n/a     not counted
tenth-pass, third closure, tap seats oduxc        placement       -43.7     -0.09     n/a    n/a        n/a     415,576 um2 with macros
tenth-pass, third closure, tap seats oduxc        clock tree      -340.4    -59.1     +4.49  n/a        n/a     417,148 um2 with macros
tenth-pass, third closure, tap seats oduxc        global route    -294.4    -1.9      +10.29 0          n/a     not counted
tenth-pass, fourth closure           oduxc_port   clock tree      -22.3     -1.40     +0.95  n/a        n/a     162,327 cells, 30,528
tenth-pass, fourth closure           oduxc_port   global route    -71.8     -2.99     -18.4  0          n/a     not counted
tenth-pass, fourth closure           oduxc        clock tree      -89.6     -55.4     +4.25  n/a        n/a     417,158 um2 with macros
tenth-pass, fourth closure           oduxc        global route    -0.00     0         -52.3  0          n/a     not counted
tenth-pass, fifth closure            oduxc_port   detailed route  n/a       n/a       n/a    0          0       not counted
==================================== ============ =============== ========= ========= ====== ========== ======= ==========================

Records:

- first-synthesis.rst: the channel count from the first synthesis.
- partition-placement-two-word.rst: the first placement, and why it left no
  database.
- top-placement-early-abstract.rst: the first top placement, on a partition
  abstract without wires, and the stage 2 fault it found.
- partition-placement.rst: the partition with three-word residues, placed
  within 8 ps of timing.
- top-placement.rst: the top with the map select in stage 1, not closed, and
  the split of the select that comes next.
- first-full-pass.rst: the partition's tree and global route, the top's
  trunk and taps, and the checks on the placed netlists.
- second-full-pass.rst: both levels again from synthesis after CH-5 and
  CH-7, the chain order that removed 58,000 repair buffers, the top's port
  buffers and tap gates, and routing up to the first detailed iteration.
  Its detailed-route rows give the timing at global routing (the
  partition's after repair, the top's before) and the violations after the
  last finished detailed iteration (the partition's ninth, the top's
  first); neither level finished detailed routing in this pass.
- third-full-pass.rst: both levels again from their tree stages, with the
  chains ordered by clock branch, the band's trees padded to the
  partitions' registers and the taps' enable registers delayed, through
  global routing into capped detailed routing, the final stages and the
  first full sign-off runs of both levels. Its global-route rows give the
  timing after repair on the routed estimate; its final rows give the
  timing on extracted parasitics (hold at FF) and the routing violations
  after the capped detailed route. Both final databases still have open
  nets (5,523 and 14,382, CH-10).
- fourth-full-pass.rst: the partition again from its tree stage with its
  small gated trees collapsed and its early gates padded (CH-9), routed
  with the global route stage that routes its hold buffers (CH-10), to its
  final database, views and GDS; the top again from its scan stage on the
  new early views, with its SRAM clock pins padded (CH-11) and its
  pass-through ports buffered, to global routing, then through a views
  stage onto the routed partition's abstract into capped detailed routing
  and its final stage; the partition's full sign-off run. Its global-route rows
  give the timing after repair on the routed estimate (TNS over the
  failing end points, as the resizer reports it); its final rows give the timing on
  extracted parasitics and the violations after the capped detailed route.
- fifth-full-pass.rst: the partition again from its placement with the
  spread rule and smaller leaf clusters in its tree (CH-9), the top from
  its synthesis with the ring reset beside the band and a denser grid
  above M7 (CH-14), both placed within 5% of the period; the trial of the
  partition taking the rx inputs' hold delay (CH-13), and the top's drc on
  the fourth pass's GDS.
- sixth-full-pass.rst: both levels again from synthesis with the
  partition's gates as leaves of its tree (CH-9), a short rx branch
  (CH-13), the top's clock on M6/M7, routes run to convergence, the
  revised grid (CH-14) and the partition's full sign-off run with
  ``--record``; the top through global routing.
- seventh-pass.rst: the top's detailed route on the sixth pass's databases
  as the machine's largest job (not ended at landing), and trials on branch
  ``exp-clock`` for the next pass: the partition's tree stage with a gate
  threshold of four and its mixed leaves padded, and the change stage
  routed again inside its guides.
- signoff.csv: the figures that the sign-off command writes with
  ``--record`` (generated by ``signoff run ... --record``; the partition's
  from the whole run on the repeater stage's final database,
  tenth-pass-third-closure.rst, the top's from its fourth-pass run).
- ninth-pass.rst: the cause of the change stage's routing, drc and lvs
  failures (extraction dropped the router's patch wires) and its fix, the
  swap stage to SLVT, and the partition's sign-off run on its new final
  database.
- tenth-pass.rst: the ingress store, power-up ring, tx hold and reset
  crossing mends and their tests, the store's review, and the partition
  from synthesis to global route on the mended RTL, then its detailed
  route, change, swap and final stages, why the route lost 156 ps on the
  global route estimate (long detoured wires), the repeater trial, a
  partial sign-off run on the final database, and the top's placement and
  tree.
- tenth-pass-closure.rst: the repeater stage's four attempts, each stopped
  by DRT-1231 on an unchanged pin; the whole sign-off run on the tenth
  pass's final database; the partition's scan shift and abstract; the
  top's taps fixed before placement, and its global route's congestion on
  double-width clock nets.
- tenth-pass-second-closure.rst: the repeater stage with every wire
  routed again (setup +5.4 ps, no slew pin at SS), the partition's sign-off
  run that the out-of-memory killer stopped and the one after it, the top's
  taps with their enable OR as a kit cell, the reverted core reset pin, and
  the top's global route without double-width rules in the band.
- tenth-pass-third-closure.rst: the partition's whole sign-off run on the
  repeater stage's final database (23 checks pass, clocks fails on rx port
  skew and five clock pins at TT, power and ir gave no verdict), and the
  top with repeaters in the channels for every net that crosses a
  partition, to global route.
- tenth-pass-fourth-closure.rst: both levels laid out again from synthesis
  on a new machine; the rx port registers' branch and the swap stage's
  clock pin slew margin in the partition, the band's gates and the band
  tap's enable at the top, to global route.
- tenth-pass-fifth-closure.rst: both levels laid out again from synthesis
  on a second new machine, repeating the fourth closure's stages; slew
  repeaters ahead of the change stage's route, the rx input branch
  delayed towards the rx_clk mean in the change stage, and the partition's
  detailed route.
- eighth-pass.rst: the partition tree trial in the chain, the change stage
  with threshold swap in the chain, the partition's final database, clock
  report and sign-off run, and the top again to global route.

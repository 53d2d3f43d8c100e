Tenth pass, fifth closure: a second new machine, and repeaters ahead of the change stage's route
================================================================================================

Session of 2026-12-26 from 06:32, 15 cores, 47 GB, 16 GB of swap, on a
new machine again: the build cache was empty, so the fourth closure's
databases (runs/tenth-pass-fourth-closure.rst), among them the partition's
tree stage and global route and the top's global route, are gone, and both
levels are laid out again from synthesis with the committed flow. The RTL
is the tenth pass's (partition RTL of commit ddf0b28, top RTL of commit
e82ff34).

The chain's length
------------------

On this kind of machine the partition's stages took, in the fourth
closure: synthesis to grid 8 minutes, placement 50.4, tree 65 to 66, early
views 10, global route 34, detailed route about 90, change stage about
130, swap 10, repeater stage about 135, final 8 and abstract 10 minutes:
about 9 hours from synthesis to the abstract, longer than a session. The
change, swap and repeater stages route the whole block again twice, and
in the second closure the repeater stage's whole route served 11 repeaters
(runs/tenth-pass-second-closure.rst).

Change to the flow (commit 7198409): the change stage puts the repeaters
on long routed nets over the slew limit or within 20 ps of it ahead of its
own new route (``flow/repeaters.tcl``, shared with the repeater stage),
and the repeater stage routes again only where the change stage's new
route leaves such a net; with none it keeps the swap stage's database as
it is. The change stage's new route follows the first route's guides, so a
net that detours on the first route mostly detours again. A scratch
session on the partition's placement database exercised the procedure
(five repeaters placed and legalised).

The rx port registers against the rx_clk mean
---------------------------------------------

The third closure's sign-off clocks check failed on the rx port registers'
window: the earliest, ``fifo_push_word[219]``, at 264 ps against a mean of
388.3 ps at SS, and 169 of 267 port registers more than 100 ps from it
(runs/tenth-pass-third-closure.rst). The constraints' own helper
(``at_mean_arrival``, which the sign-off command provides and the SDC
sources) takes that mean over all of the clock's registers, 2,457 for
rx_clk, not over the port registers alone. The tree stage's rx input
branch is aimed 45 ps below the median of all rx_clk registers, measured
before the last padding round (``flow/balance_gates.tcl``), and the port
registers sit 60 ps apart among themselves, so the window has little
room left once the route moves the main tree.

A scratch session on this closure's tree stage database, with the tree
stage's clock wire estimate (M5) and the constraints' helper, reads the
264 port registers at 302.7 to 360.2 ps against an rx_clk mean of
350.5 ps at SS (-47.7 and +9.7 ps) and at 142.0 to 170.5 ps against
202.6 ps at FF (-60.6 and -32.1 ps). One BUFx4 at the branch's root moved
them by 44.7 ps at SS and 21.5 ps at FF (to -7.9 and +49.6 ps at SS,
-41.4 and -12.8 ps at FF), and the mean by 4.8 ps.

Change to the flow (commit c85f199): on the routed database's extracted
parasitics, the change stage puts delay buffers at the rx input branch's
root, one at a time, while each brings the port register farthest from
the mean, at the worst corner loaded, nearer to it, until that register
is within 40 ps (``flow/rx_branch.tcl``). The change stage routes the new
nets with the rest, and its hold repair sees the new arrivals. The
partition's timing view then asks the top for more hold delay on the rx
inputs (CH-13).

Both levels again, with the committed flow
------------------------------------------

``make early-port``, ``make groute-port`` and ``make route-port`` (8
threads), and beside them ``make groute-top`` (4 and 8 threads) once the
partition's early views were written. The stages repeat the fourth
closure's figures (the top's tree stage report reads -89.44 ps, which the
fourth closure's record gives as -89.6 ps):

============================== ============== ===================================
Stage                          Minutes        At SS on the stage's estimate
============================== ============== ===================================
partition synthesis to grid    6.4            (143,745 cells synthesised)
partition placement            54.8           -42.2 ps, TNS -1.97 ns
partition tree stage           66.9           -22.3 ps, TNS -1.40 ns, hold +0.95 ps
partition early views          9.6
partition global route         35.6           -71.8 ps, TNS -2.99 ns, hold -18.4 ps
                                              after the repairs, no overflow after
                                              10 extra rounds
top synthesis to grid          14.0
top placement                  20.0
top tree stage                 10.1           -89.4 ps, TNS -55.4 ns, hold +4.25 ps
top global route               18.4           -0.00 ps, TNS 0, hold -52.3 ps after
                                              the repairs, no overflow after 3
                                              extra rounds
============================== ============== ===================================

The partition's global route uses M2 at 63.6%, M3 at 47.3%, M4 at 54.6%
and M5 at 6.2%: the block is 377 um wide and 127 um tall, so horizontal
demand on M2 and M4 sets the load, and M5 (vertical) carries little.

The partition's detailed route
------------------------------

``make route-port`` (8 threads, from 09:27, beside the top's stages up to
global route for its first half hour) ended at 12:36 after 189.2
minutes, 164.4 of them in the router, at a peak of 30.6 GB. Violations
after each iteration, and the iteration's minutes:

========= ====== ====== ====== ===== ==== ==== ==== ==== ==== ==== ==== ====
Iteration 0      1      2      3     4    5    6    7    8    9    10   11
========= ====== ====== ====== ===== ==== ==== ==== ==== ==== ==== ==== ====
Left      93,345 23,007 19,596 1,715 311  79   62   58   58   1    1    0
Minutes   46.1   44.4   36.7   14.4  3.6  1.4  1.1  1.1  1.2  13.2 0.1  0.8
========= ====== ====== ====== ===== ==== ==== ==== ==== ==== ==== ==== ====

No violation is left, the antenna check finds none, and every signal net
with two or more pins has wires (``scripts/check_routed.tcl``). Wires:
1,421,669 um (M2 279,267, M3 556,776, M4 517,621, M5 68,004) with
2,290,774 vias. The fourth closure's estimate of about 90 minutes for this
stage was short by half: iterations 0 to 2 alone took 127 minutes.

The rx port registers on the routed database
--------------------------------------------

A scratch session on the routed database, with its parasitics extracted
by ``flow/extract.tcl`` and the branch procedure run with no buffer
allowed (``rx_branch_delay`` with a limit of 0), reads the 264 rx port
registers at 330.4 to 393.2 ps against an rx_clk mean of 451.2 ps at SS
(-120.8 and -58.0 ps) and at 139.7 to 171.6 ps against 262.6 ps at FF
(-122.9 and -91.0 ps): the third closure's failure (-124.4 ps at SS in
the sign-off run) again. That run read another layout of the same RTL
and flow stages, so the two figures are close but not a like-for-like
comparison of the two extractions. The offset is about the same at both
corners, so most of it is the main tree's wire delay, while a buffer at
the branch's root gives about half as much delay at FF as at SS. With the
first estimates of 45 and 22 ps a buffer, the change stage's step would
stop at three buffers, near -57 ps at FF and +77 ps at SS against the
window of 100 ps; a finer last step would balance the two corners nearer
64 ps. The change stage itself had not reached that step when the session
landed.

What was not run
----------------

- The change stage with the new repeater and rx branch steps, and the
  swap, repeater and final stages, the GDS and the abstract of the
  partition: the change stage started at 12:36 on 14 threads, once the
  route had ended, and the session's landing ends it. The rx
  branch step ran only in the scratch session on the tree stage database
  above, not on routed parasitics; the repeater procedure only on the
  placement database.
- The partition's whole sign-off run, its scan shift and the clocks check
  on the new layout, and every check of the top on a final top: neither
  level has a final database.
- The top's views, detailed route, change and final stages: they wait for
  the partition's final abstract.
- Flat timing and the clock reports of both levels.
- A fresh global route of the top's global route database (the fourth
  closure's trial read -104.1 ps before the extra setup round).

Next
----

With the build cache kept, ``make abstract-port THREADS_ECO=14`` takes the
partition from its routed database (this closure's, flow of commit
c85f199) through the change, swap, repeater and
final stages to its abstract, and ``make signoff-port
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` then runs its whole sign-off with
the machine to itself. The top's views, detailed route, change and final
stages follow on the new abstract. With an empty cache, the committed flow
rebuilds every stage from synthesis (about 4.5 hours to the partition's
detailed route).

Verification
============

The slice is verified at the top level by one self-checking testbench in
``tb/``, which compares every egress word, every ``tx_cm`` and ``tx_cn`` and
every register read with the reference model in ``model/oduxc_model.sv``. The
port partition has no bench of its own. It is tested where it stands, as the
eight instances ``u_port0`` to ``u_port7`` of the top. The sign-off command
judges both levels with the same twelve runs, and you start them from the
project's root::

    signoff run signoff/oduxc.toml --only bench,mutants -j 4 --out DIR
    signoff run signoff/oduxc_port.toml --only bench,mutants -j 4 --out DIR

Give each run its own ``DIR``. The twelve runs take 25 to 34 seconds together
on RTL, depending on the machine's load, and each run prints ``BENCH PASS`` as
its last line when nothing failed. The ``changes`` and ``workload`` runs take
about half of that time.

Ring access bound
-----------------

The interface specification bounds a ring access that meets no other at 16
ring cycles from ``ring_in`` to ``ring_out`` (section "Register ring"). Every
access in ``dr1_gates`` is held to that bound, with one access on the ring at
a time and ``ring_clk`` at 125 MHz. At its end the run reads the active
ingress and egress calendar pages of ports that are off, measures each read
and fails on any read above 16 ring cycles:

.. list-table::
   :header-rows: 1

   * - Setting
     - Reads
     - Worst (ring cycles)
   * - Port 3 on, so the band runs. Nodes 7, 5 and 0.
     - 72
     - 14
   * - Every port off and the band gate closed. A read of ``STATUS`` before
       each pair runs the band for a few cycles, so it stops on another slot.
     - 32
     - 13

The second setting is the case in which a read of an active page once waited
for the band to run again. Behind the closed band gate the slot number stands
still, and at an odd slot the calendar looked up its active page in every
cycle, so a register read of that page found no free cycle (CH-7 in the design
review). Since commit 836e2ad the calendars look up nothing while the slot
stands still. On the RTL before that commit the run fails, because reads of
the active page with the band stopped are not carried out within 128 ring
cycles. With the bound set to 12 in a copy of the bench, it fails on the 13
and 14 cycles that it measures.

The bound holds with ``ring_clk`` at 125 MHz. About four of the 13 or 14
cycles are the request and acknowledge handshake into ``core_clk``, whose
length in ring cycles grows with the ratio of the two clocks. With the ring at
2 ns, as some runs use it to program the slice quickly, such a read takes 16 or
17 ring cycles, so you should not hold runs at that ring period to the bound.

Egress byte holds
-----------------

A word slot of an egress channel's ring fills from several cells. The bytes
that a cell writes below the end of the word wait in the ring until the cell
that completes the word, one or more of the channel's slots later. A byte
written at one edge and delivered at the edge n cycles later waits n - 1 edges.
Mutant 0 of the top inverts one such held bit at every edge (partition 1,
channel 9, word slot 1, byte 30, bit 6), so the word is wrong only when the
byte waits an odd number of edges. In the other runs a cell seldom ends on
bytes 28 to 30 of a word slot, because the traffic comes in whole 32-byte words
and ``Cm`` stays close to a multiple of 32. In the workload, that byte was
delivered 454 times, each time after an even number of edges.

The ``changes`` run ends with two block settings that reach every egress
channel of every port. Ingress port q sends its channel k to egress port
(q + k + 1) mod 8 as egress channel 2k in the first setting and 2k + 1 in the
second, with every port off between them. Each channel has 23 ingress slots
spread over the period and a block of 23 consecutive egress slots, at rates
from 3.1 to 7.0 Gb/s that differ along each egress port. Cells then end on
every byte of both word slots, and the next cell of the channel often follows
one cycle later.

A probe bound into ``port_reassembly`` outside the repository counted the byte
positions that were delivered at least once after an odd number of edges:

============================== ===========================================
Run                            Byte positions
============================== ===========================================
``workload``                   4,407 of 8,192, without byte 62 of
                               partition 1's channel 9
``rx_reset``                   5,241 of 8,192
``changes``, block settings    7,920 of 8,192, with byte 62 of partition
                               1's channel 9 six times
============================== ===========================================

Bytes 31 and 63 of a channel's ring are always written by the cell that
completes their word and are never held, so 7,936 of the 8,192 positions can
be reached. The sign-off run on the strengthened bench catches mutant 0 with
``changes``.

Mutant checks
-------------

The sign-off command draws 30 mutants over all modules and 20 more in control
logic at each level, and replaces a mutant that it proves to change no output.
Both levels pass their bars on the bench of this section:

========== ================ ===================== ==================================
Level      All modules      Control logic         Survivors
========== ================ ===================== ==================================
top        30 of 30         18 of 20              97, 102
partition  28 of 30, one    19 of 20, one         8, 26, 91
           replaced         replaced
========== ================ ===================== ==================================

The two mutants that the command replaced in the partition's draw change no
output by construction. Mutant 19 inverts a data bit of a memory write port in
Yosys's reading of the segmenter's frame-start flags, a net that no logic
reads. Mutant 100 loads the registers of the segmenter's last stage in every
cycle instead of only with ``s4_valid``, and those registers are read only
with ``s5_valid``. That enable lets synthesis put the registers behind a clock
gate, so it serves power.

Mutants that change no output
-----------------------------

Four mutants of the two draws change no output of their level under the inputs
that the interface allows. Mutant 97 of the top and mutant 91 of the partition
are the same change, drawn at both levels.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the logic is there, or the weakness
   * - Top 97 and partition 91
     - ``clear`` no longer clears ``e1_word_valid`` in ``port_reassembly``
     - The clear is a second guard beside the ``!clear`` term of
       ``e1_valid``, which already blocks a word in every cycle of the clear.
       The flag only differs in the first cycle after the clear, where it
       holds ``rd_valid`` of slot 255. The top drives ``rd_valid`` low in
       slots 240 to 255, ``cal_on`` changes only between slots 255 and 0, and
       ``rd_valid_q`` is reset with the core, so no input that the interface
       allows shows the change. The guard adds nothing to the function. It is
       redundant logic, and no test can catch the mutant.
   * - Top 102
     - ``ack_sync`` stuck at 0 in the pending term of partition 7's ring node,
       so the term reads ``req_toggle``
     - The term keeps the tap of a partition open until the ring side has
       seen the core side's acknowledge. While an access runs,
       ``state != IDLE`` covers the same cycles. After a ring reset the reset
       term holds the flag for at least two ring cycles, about 17 core
       cycles, which is long enough for the core side to realign its toggle
       at the nominal clocks. The mutant only keeps partition 7's gate open
       after an odd number of its accesses. That costs power and changes no
       output of the top, and the bench cannot see a clock gate. The term
       guards the handshake if ``core_clk`` runs much slower against
       ``ring_clk`` than specified.
   * - Partition 8
     - ``reg_req || in_progress`` stuck at 1 in the acknowledge of the
       partition's ring node
     - The guard takes an acknowledge only for the access in progress.
       Without it, an acknowledge that arrives with no access in progress sets
       ``ack_toggle`` to ``req_sync``, which it already equals, and writes
       ``resp_data``, which the ring side reads only after the next
       acknowledge overwrites it. An acknowledge can only come that late for
       a calendar read that a ring reset dropped (CH-16). The guard is
       redundant, and no test can catch the mutant.

Mutant 26 of the partition changes an output. It writes ``0x10`` instead of
zero into the payload bytes of a cell beyond its count on ``wr_data``. The
interface defines the spare header bits as zero but leaves those payload bytes
free, and the egress side ignores them. The bench sees ``wr_data`` only through
the banks and the egress ports, so it cannot catch the mutant. Even if the
interface specification required those bytes to be zero, the bench could not
check them, since it reaches no signal inside the slice. An assertion in the
RTL at the bank pair's write register could.

Coverage
--------

The sign-off command's coverage check needs only the sources and the bench, as
the mutant check does, and passes at both levels without exclusions:

========== ====================== ======================
Level      Lines                  Branches
========== ====================== ======================
top        99.5% (884 of 888)     99.0% (385 of 389)
partition  99.7% (628 of 630)     99.0% (300 of 303)
========== ====================== ======================

No run reaches the ``default`` arms of the ring node's and the swap
sequence's state machines, which only an unused state code would take, or the
clamp of a cell count above 14 in ``port_reassembly``, which only a corrupt
cell could carry. Nor does a standby write ever wait for ``cal_ready`` when it
fetches the entry it replaces, because the calendars look up only their active
page.

Known weaknesses
----------------

- The partition is tested only through the top, so outputs of the partition
  that the top does not pass on (the payload bytes of ``wr_data`` beyond a
  cell's count, ``ring_pending``) are not checked at the partition level.
- No run checks clock gate activity. A gate held open for too long changes
  power only, as mutant 102 of the top shows.
- The ring access bound is measured only with ``ring_clk`` at 125 MHz and
  ``core_clk`` at its nominal period.
- The byte hold coverage above comes from a probe that is not part of the
  bench. The bench itself checks only the words that it receives.

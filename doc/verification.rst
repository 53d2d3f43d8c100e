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

Give each run its own ``DIR``. The twelve runs take about 36 seconds together
on RTL on a quiet machine and up to 48 seconds under load, and each run prints
``BENCH PASS`` as its last line when nothing failed. The ``workload``,
``changes`` and ``dr9_ceiling`` runs take about half of that time.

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

Ingress overflow count
----------------------

The ``dr1_gates`` run switches port 3 on with every calendar entry invalid and
runs its framer flat out into channel 9, which then has no slot, for 16,500
words. The store hands a channel a word only while the channel's residue has
room for the words in the store's read and hand-over stages as well, so once
the residue is full no word is in those stages. The port then holds the
residue's 3 words, the store's 64 and the FIFO's 8, and drops every later word
on a full FIFO. ``RX_OVERFLOW`` must read exactly 16,500 - 75 = 16,425.

Ingress slot placement
----------------------

The interface puts no rule on where in slots 0 to 239 a channel's slots lie,
and words of different channels may be offered in any order. The
``dr9_ceiling`` run ends with two placement loads that the ingress must carry
without losing a word. Each channel of a load is read slot for slot by its
partner port (ports 0 and 1, 2 and 3, 4 and 5, 6 and 7) as an egress channel
of the same number. It takes a channel number that no earlier word of the run
used, so its first word starts a frame.

.. list-table::
   :header-rows: 1

   * - Load
     - Port
     - Channels
     - Bytes a period, each
     - Word order
   * - Three blocks of 80 slots
     - 0 to 7
     - three, on slots 0 to 79, 80 to 159 and 160 to 239
     - 332 (30% of 14 x 79)
     - even
   * - Random slots and blocks
     - 0
     - sixteen, on consecutive blocks of 4, 3, 5, 9, 6, 11, 35, 27, 31, 21,
       7, 33, 10, 13, 17 and 8 slots
     - 14 x (S - 1), for S slots
     - even, in runs of four
   * -
     - 4
     - two, on slots 0 to 119 and 120 to 239
     - 95% of 14 x 119
     - random
   * -
     - 5
     - six, on blocks of 40 slots
     - 90% of 14 x 39
     - random
   * -
     - 6
     - three of 80 slots, drawn at random by a fixed hash of the slot number
     - 95% of 14 x 79
     - even
   * -
     - 7
     - four, on blocks of 60 slots
     - 90% of 14 x 59
     - even

In even order the framer offers the channel furthest behind its rate next. In
random order it offers any channel that is owed a word, each with the same
chance. Either way a channel can run up to two words ahead of its rate within
a period, so the bench fails a plan whose slots could not carry those two
words as well by the provisioning rule. The first load keeps ``rx_valid`` high
on 25.6% of the cycles of every port, and the second on 76% to 82%.

Port 0 of the second load runs at the provisioning rule itself. Each channel
carries the most bytes that its slots are given for, the 240 slots are cut into
blocks of 16 sizes, and the framer offers each channel's words in runs of four.
A channel starts a run once four words are owed, so it never runs ahead of its
rate, and no two runs of one channel follow each other directly. Its credit is
capped at four runs. Port 0 keeps ``rx_valid`` high on 77% of its cycles
against 81% at the full rate of all sixteen channels, because each channel
starts without credit and offers whole runs only. The channel on 3 slots (28
bytes a period) starts its first run after about 4.6 periods. Port 0 has only
nine channel numbers that no earlier word of the run used, so each of the other
seven gets frames as long as the words that it has offered so far, and its
first word in the load still starts a frame. Port 1 reads port 0 slot for slot.

No loss window is open during a load. Every word must arrive whole and in
order, every egress channel must have delivered the last word offered six
periods after the framers stop, and ``RX_OVERFLOW`` of every port of the load
must read the same before and after it. Every map row of a load changes, and
the top node writes one word at a time, so the standby pages of these loads
are written with ``ring_clk`` at 1.25 ns.

Ingress store entries
---------------------

The store puts each word into its lowest free entry, which a tree encoder
finds both as an index for the channel lists and as a one-hot select for the
write. In most runs the store holds only a few words, so the lowest free entry
stays among the first few. A probe in a scratch copy of the RTL recorded the
entries that took words in each run. Only three ports filled their store: port
3 of ``dr1_gates``, with words of a channel without slots, which never leave,
and port 3 of ``contention`` and port 0 of ``core_reset``, whose channels run
flat out. No other port of any run used an entry above 36, and no port of the
workload one above 7.

The ``changes`` run therefore ends its second block setting with an overload.
Every channel of every port is offered at four times its rate for four
periods, with ``rx_valid`` still high on at most 87% of the cycles. A port
then carries 80 words a period and is offered about 105, so its FIFO stays
full and its store holds 64 words. Each word that a channel takes frees one
entry while the other 63 are in use, and the next word goes into that entry,
so the encoder is driven to every entry in turn. The channels return to their
rates for two periods before the loss window closes. ``RX_OVERFLOW`` of every
port must rise during the overload, or the run fails as a bench fault. Every
word must still arrive whole and in order, and the words lost on the full FIFO
are checked against ``RX_OVERFLOW`` as in every run. With the overload, every
entry of every port took words at least twice in the run.

Mutant 15 of the top holds ``high_found`` of node 1 on level 2 of port 6's
free-entry encoder at 0, so entries 6 and 7 look taken one level up. The draw
that left it alive was made on the RTL of commit b0a8572, in which the index
also selected the entry to write. There the mutant changed an output only with
entries 0 to 5 and 8 to 63 in use and 6 or 7 free, which no run reached. With
the overload, ``changes`` fails on that RTL with ``egress 6 channel 15
delivered a word of port 6 channel 12, but is fed by port 6 channel 15``. On
the current RTL the one-hot select still writes the right entry, but the index
points elsewhere whenever 6 or 7 is the lowest free entry. The draw in the
table below, made on the current RTL, catches the mutant with ``dr9_ceiling``,
and the mutant applied by hand fails ``changes`` at the overload as well.

Tx fields during a core reset
-----------------------------

In every run the monitor of each port requires ``tx_chan``, ``tx_data``,
``tx_sof``, ``tx_cm`` and ``tx_cn`` to keep the values of the port's last word
in every cycle in which ``tx_valid`` is low, from its first word to the end of
the run, core resets included. A failure prints the old and new value of each
field.

The ``core_reset`` run asserts ``rst_core_n`` three times while words are
delivered, and then pulses it twice (see "Short core resets"). The first
assertion falls on a falling edge of ``ring_clk``, while ports 6 and 7 carry
the crossed plan, and ring commands follow around its release. For the other
two, port 0 runs flat out into a channel of 48 slots that egress 4 receives,
and ports 1, 2 and 3 send an ODU2 each to egress 5, 6 and 7. Every cell of
egress 4 then carries 14 bytes, and 48 cells are 21 whole words, so egress 4
delivers in the same cycles every period. The run records one period of
``tx4_valid``. It then asserts the reset between the third and the second edge
ahead of a word of egress 4 in the next period, 0.15 and 0.65 of a core cycle
after the edge. The reset reaches the port logic through two register stages,
so the logic acts on it at the edge at which that word would leave. The run
fails as a bench fault when fewer than four egress ports delivered in the
recorded period.

Short core resets
-----------------

The ``core_reset`` run ends with two pulses of ``rst_core_n`` that are shorter
than an ``rx_clk`` cycle, below the minimum of four ``ring_clk`` cycles that
the interface asks for, while every port sends an ODU1 to another egress port.
The first pulse lasts 1.5 ns and starts 0.1 ns after a core edge. It spans one
core edge, so the core side is in reset for three core cycles, which the
ingress side's synchronizer always sees. The second lasts 0.6 ns and falls
between two core edges, so the core side is in reset for two core cycles
(1.88 ns), from the second edge after the fall to the fourth after the rise.
The run places it so that no ``rx_clk`` edge falls within 0.02 ns of those two
cycles, and the ingress side's synchronizer then cannot see the core reset.

After each pulse the run writes the calendars again, switches every port on
and restarts the framers. Once the loss windows of the restart close,
``RX_OVERFLOW`` of every port must read the same two periods later, words of
every ingress port must be delivered in those two periods, and at the end
every word offered since must have arrived. A FIFO whose read side waits after
a core reset for a stop of the write side that the ingress side never makes
reads empty from then on. With such a FIFO the run fails after the 0.6 ns
pulse on every port and passes the 1.5 ns one.

Power-up sequence
-----------------

After the power-up sequence of the integration guide (every reset low
together for four ``ring_clk`` cycles with the clocks running and
``ring_in_valid`` low, then released together), ``ring_out`` must stay idle
until a command is sent. In every run the ring master takes ring words from
the first one that a node sends after the ring reset ends, at the third
``ring_clk`` edge after the release. It fails on a word that answers no
command it sent, answers an access that a reset lost, or comes back sooner
than a word can pass every node.

The ``dr1_gates`` run starts with that sequence, with ``ring_clk`` at 8 ns and
the release a quarter into a ring cycle, and sends a read to node 7 in the
first cycle in which it takes commands. The core side leaves reset inside the
ring cycle of the release, so this is also the first cycle after the ring
reset ends, and the read must be carried out. At its end the run applies the
sequence again with six reads of nodes 0, 1 and 2 still in the chain, as
power-up contents would be, timed so that nodes that passed words on in reset
would hand the last two to nodes 0 and 1 in the first cycle after the reset.
None of them may be answered, no other word may leave ``ring_out``, and a read
of node 7 in its first cycle must be carried out.

``make reset-x`` runs the sequence in a four-state simulation in Icarus
(``tests/cases/reset_x``), from unknown state with every port off and no
traffic. For 3 us it counts every ``ring_clk`` edge at which ``ring_out_valid``
is unknown or a word is on ``ring_out``, from the word sent at the third
``ring_clk`` edge after the release, and every ``core_clk`` edge at which a
``tx<p>_valid`` is unknown, from the value sent at the fourth ``core_clk``
edge. It passes only when both counts are zero. Its self-test must see it fail
on each of three bad inputs:

- ``tx_valid`` without its reset (``tests/cases/faults/reset_x_unreset_valid.patch``)
- one ring word offered after the reset (``+ring_word``)
- ``ring_in_valid`` unknown for one cycle after the reset (``+unknown_ring_in``)

Ring reset
----------

A node drops every ring word that reaches it while its own ring reset lasts.
The ``ring_reset`` run asserts ``rst_ring_n`` in mid-traffic with a read of
``STATUS`` in progress at the top node, which is lost, and sends five words
during the reset, to nodes 3, 5, 8 and 0 and to node 12, which is none. The
ring master fails on any answer to them. It retires each after 16 ring cycles,
and an answer that comes later fails on its tag.

Every node leaves the ring reset at the same edge, so a command put on
``ring_in`` in the first cycle after the reset ends reaches its node and must
be carried out, and one put on one edge earlier is dropped at node 7. Only one
word enters the ring in a cycle, so the run resets the ring three times, each
released a quarter into a ring cycle, with such a pair for node 7, the top node
and node 0 in turn. Reads of the standby entries that the pairs of nodes 7 and
0 write show that only the second write of each was carried out. The run then
drops 17 calendar reads of node 0 at steps of 0.75 ns into their handshake
(CH-16), each followed by a read put on ``ring_in`` in the first cycle after
the reset, which must return its own value. The core reset of the
``core_reset`` run times its pairs at the nodes instead, since the ring keeps
running through it, and the nodes refuse the command one edge early.

Mutant checks
-------------

The sign-off command draws 30 mutants over all modules and 20 more in control
logic at each level, and replaces a mutant that it proves to change no output.
Both levels pass their bars on the bench of this section. The top's row comes
from a run of the mutant and coverage checks alone (``signoff run --only``) on
the RTL whose taps instantiate their enable's OR as a kit cell, the partition's
from its earlier runs:

========== ================ ===================== ==================================
Level      All modules      Control logic         Survivors
========== ================ ===================== ==================================
top        29 of 30         17 of 20              13, 94, 97, 106
partition  29 of 30, one    19 of 20, one         9, 92
           replaced         replaced
========== ================ ===================== ==================================

The two mutants that the command replaced in the partition's draw change no
output by construction. Mutant 25 inverts a data bit of a memory write port in
Yosys's reading of the segmenter's frame-start flags, a net that no logic
reads. Mutant 101 loads the registers of the segmenter's last stage in every
cycle instead of only with ``s4_valid``, and those registers are read only
with ``s5_valid``. That enable lets synthesis put the registers behind a clock
gate, so it serves power.

At the top the command does not try its survivors for differences that no
output uses, because the design is too large for that analysis. The reasons
given below for the top's survivors come from the RTL.

Mutants that change no output
-----------------------------

Six mutants of the two draws change no output of their level under the inputs
that the interface allows. Mutant 97 of the top and mutant 92 of the partition
are the same change, drawn at both levels.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the logic is there, or the weakness
   * - Top 97 and partition 92
     - ``clear`` no longer clears ``e1_word_valid`` in ``port_reassembly``
     - The clear is a second guard beside the ``!clear`` term of
       ``e1_valid``, which already blocks a word in every cycle of the clear.
       The flag only differs in the first cycle after the clear, where it
       holds ``rd_valid`` of slot 255. The top drives ``rd_valid`` low in
       slots 240 to 255, ``cal_on`` changes only between slots 255 and 0, and
       ``rd_valid_q`` is reset with the core, so no input that the interface
       allows shows the change. The guard adds nothing to the function. It is
       redundant logic, and no test can catch the mutant.
   * - Top 13
     - ``hold_open`` inverted at the enable's OR of pair 1's tap
     - ``hold_open`` keeps every tap open while the core reset acts, so that
       the synchronous resets behind the gates take effect. Under the mutant,
       pair 1's gate follows only ``pair_open`` in the reset, which the reset
       holds low, and is open in every cycle after it. Only ``write_valid_q``
       of the registers behind that gate has a reset. Left at its power-up
       value, it can write one slot of a bank at the first edge after the
       reset, with the power-up slot and data. A slot that a channel uses is
       written again in the period before each read of it, and a slot that
       no channel uses is never read out, so no output shows the write. The open gate costs power, which the bench cannot see. Nor
       does a four-state simulation show the lost reset: there the gate
       passes unknown edges while its enable register is unknown, and those
       edges reset the registers (a probe with the mutant in every pair tap,
       ``make reset-x``, passed). A check of the gate's enable against its
       inputs would catch it, but the bench reaches no signal inside the
       slice, and the mutants are drawn without the RTL's assertions.
   * - Top 94
     - A ring reset no longer clears ``req_toggle`` in partition 4's ring
       node
     - The clear starts both sides of the handshake from 0 after a ring
       reset. The core side copies ``req_sync`` into ``ack_toggle`` in every
       cycle of its drop, which lasts from a few core cycles into the ring
       reset until two core cycles after it, and ``ack_sync`` follows
       ``ack_toggle`` from the edge at which ``ring_active`` rises. Both
       sides therefore agree on whatever value the toggle keeps, and the node
       takes the first command after the reset as before. The access state is
       still reset, so no response comes for an access that the reset lost. A
       command that reaches the node at the first edge of the reset moves the
       toggle under the mutant, but the core side sees the new toggle no
       earlier than its drop and raises no request. The mutant changes only
       the toggle's value, which no output shows, and no test can catch it.
       ``make reset-x`` passes with it too.
   * - Top 106
     - ``ack_sync`` stuck at 0 in the pending term of partition 7's ring node,
       so the term reads ``req_toggle``
     - The term keeps the tap of a partition open until the ring side has
       seen the core side's acknowledge. While an access runs,
       ``state != IDLE`` covers the same cycles. In a ring reset of at least
       four ring cycles the core side copies the cleared toggle long before
       the reset ends, so ``ack_sync`` never differs from it. Only a shorter
       reset lets the mutant lower the flag early, while ``ack_sync`` still
       shows the acknowledge from before the reset. Even then the core side
       copies the cleared toggle within three core cycles of the clear, a
       ring cycle before the mutant's gate closes. Otherwise the mutant keeps
       partition 7's gate open after an odd number of its accesses. That
       costs power and changes no output of the top, and the bench cannot see
       a clock gate. The term guards the handshake if ``core_clk`` runs much
       slower against ``ring_clk`` than specified. The gate of a port that is
       off could then close before its core side copies the cleared toggle,
       and the node would refuse every later command.
   * - Partition 9
     - ``reg_req || in_progress`` stuck at 1 in the acknowledge of the
       partition's ring node
     - The guard takes an acknowledge only for the access in progress.
       Without it, an acknowledge that arrives with no access in progress sets
       ``ack_toggle`` to ``req_sync``, which it already equals, and writes
       ``resp_data``, which the ring side reads only after the next
       acknowledge overwrites it. An acknowledge can only come that late for
       a calendar read that a ring reset dropped (CH-16). The guard is
       redundant, and no test can catch the mutant.

A mutant of an earlier partition draw changed an output that the bench cannot
see. It wrote ``0x10`` instead of zero into the payload bytes of a cell beyond
its count on ``wr_data``. The
interface defines the spare header bits as zero but leaves those payload bytes
free, and the egress side ignores them. The bench sees ``wr_data`` only through
the banks and the egress ports, so it could not catch the mutant. Even if the
interface specification required those bytes to be zero, the bench could not
check them, since it reaches no signal inside the slice. An assertion in the
RTL at the bank pair's write register could.

Coverage
--------

The sign-off command's coverage check needs only the sources and the bench, as
the mutant check does, and passes at both levels without exclusions (the
top's row from the same run as its mutant row):

========== ====================== ======================
Level      Lines                  Branches
========== ====================== ======================
top        99.6% (958 of 962)     99.0% (410 of 414)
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
  power only, as mutant 106 of the top shows.
- The ring access bound is measured only with ``ring_clk`` at 125 MHz and
  ``core_clk`` at its nominal period.
- The byte hold coverage above comes from a probe that is not part of the
  bench. The bench itself checks only the words that it receives.
- The placement loads run for eight periods each, with one random draw of
  slots, and the second load leaves ports 2 and 3 idle. In that load the
  channels of port 0 on the smallest blocks offer only one or two runs.
- The core reset phases are aimed at the words of egress 4 only. A word of
  another port that completes in the cycle in which the reset acts is caught
  only when it happens to.

ODUXC slice specification
=========================

The ODUXC slice is one of four time-slot switches of the OTN switch chip. It
takes eight ports of up to 100G, each carrying one ODU4 or a mix of ODU0 to ODU3
and ODUflex channels, and moves every channel's bytes from its ingress port to
any egress port and channel through a time-slot interchange. Each port
partition packs its channels into 128-bit cells, one cell per calendar slot,
into its own pair of 256x128 SRAM banks. The top level reads a slot map every
cycle, reads the named bank of every pair, and steers one cell to every egress
port through an 8x8 crossbar. The egress side of each partition unpacks the
cells into its channels and regenerates the GMP counts Cm and Cn.

What you see at the ports and registers is given in the interface
specification (doc/interface.rst). This document explains how the slice does
it, and derives its sizes, floorplan and clocking.

Levels
------

===================== ============== =========================================
Level                 Module         Instances
===================== ============== =========================================
Top                   ``oduxc``      one, with the band of 18 SRAM macros
Port partition        ``oduxc_port`` ``u_port0`` to ``u_port7``, one hardened
                                     block placed eight times
===================== ============== =========================================

Clocks
------

============== =============== =========================================================
Clock          Frequency       Source and distribution
============== =============== =========================================================
core_clk       1.0625 GHz      switch PLL; south edge centre; planned H-tree trunk to 19
                               gated taps, a tree below each tap
rx<p>_clk      500 MHz         framer of port p; west edge at partition p; one buffer at
                               the top, a tree in the partition's ingress half
ring_clk       125 MHz         south edge; a tree balanced to the partitions' pins
============== =============== =========================================================

The three clock domains are asynchronous to each other. The modes are
``func`` and ``shift``. In ``shift`` every clock runs at 100 MHz and
``scan_en`` is 1, which opens every clock gate through its test enable.

Data path
---------

Ingress
~~~~~~~

The framer delivers 256-bit words of one channel each on ``rx_clk``. The
partition registers them, drops them while the port is off or its core side
is in reset, and writes the rest into an 8-entry FIFO with Gray-coded pointers
that crosses into ``core_clk``. An 8-word ingress buffer on ``core_clk``
follows it. The two hold 16 words, which covers the 6.5 words that arrive at
the client ceiling during the 16 empty slots, the two or three entries that
pointer synchronization hides, and a channel that is briefly full.

Every channel has a residue of two word slots (64 bytes) used as a ring, with
a head index, a word count and a byte offset into the head word. The ingress
buffer's head word moves into its channel's residue whenever that residue holds
at most one word, so a word never waits behind a channel that has room. Words
are written whole and never shifted. A cell of n bytes takes bytes ``o`` to
``o+n-1`` of the 64-byte window that starts at the head word, and the byte
shifter that does this sits outside the per-channel state loop. Two words per
channel make the loop a small update of offset, head and count, which meets the
clock where a 46-byte byte-aligned residue would not.

Sigma-delta schedule
~~~~~~~~~~~~~~~~~~~~

Each channel has a byte count ``Cm`` for every period and ``S`` slots in the
active ingress calendar. During the last 64 slots of a period the partition
sets ``Cm`` for the next period to the bytes accepted into the residue in the
256 cycles before, plus the bytes then waiting, limited to ``14*S``. A channel
with no history, after a clear or a reset, and a channel whose head word had to
wait for room in its residue, get the full ``14*S`` instead. Without that, a
channel that starts from idle is held to the bytes that its two-word residue
let in, and grows by at most a word or two a period while its words block the
ingress buffer for every other channel. A shared
divider then gives ``q = floor(Cm/S)`` and ``r = Cm mod S`` for every channel,
so that the per-slot loop is one addition and one comparison::

    acc = acc + r
    if acc >= S: acc = acc - S; count = q + 1
    else:        count = q

The accumulator starts each period at zero. Over the period the channel is
offered exactly ``Cm`` bytes, each cell the floor or the ceiling of ``Cm/S``.
A cell carries fewer only when fewer bytes wait, and the next period's ``Cm``
then rises by the shortfall. Because ``Cm`` follows the bytes accepted, the
residue stays within one word of empty in steady traffic. While the ingress
calendar is about to swap, ``S`` is taken from the standby page.

Band
~~~~

Port p's cells go to bank pair p at the top, written at address ``wr_slot`` of
bank ``wr_page``. The pair keeps no slot count and no page register of its own:
every access carries its period parity. A read in period k goes to the bank of
parity ``k+1 mod 2``, which was written in period k-1.

The map pair holds pages A and B. In each slot the top reads the active page,
selects for every pair the source slot of the lowest egress port that names
it, reads all eight pairs, and steers the results through the crossbar.

Read pipeline
~~~~~~~~~~~~~

The read side has exactly five ``core_clk`` cycles from the map read to the
egress partition's input register, and no stage can be added because every
channel's latency is fixed.

====== =========== ============================= ================================ ==================
Stage  Name        From                          To                               Place
====== =========== ============================= ================================ ==================
1      map read    slot counter                  ``map_q``                        map pair channel
2      address     ``map_q``, per-pair select    bank address pins                pair channels
3      bank read   bank ``rd_out``, bank select  ``bank_q[p]``                    pair channel
4      crossbar    ``bank_q[0..7]``              ``xbar_q[e]``                    middle band row
5      transport   ``xbar_q[e]``                 partition input register         egress partition
====== =========== ============================= ================================ ==================

The ``cal_`` signals of each partition leave the band from registers loaded in
the same cycle as ``xbar_q``, so a partition sees the slot number of each word
beside it. Its ingress uses the same slot number and writes the cell of slot s
``L_IN`` cycles later. The write of slot s then reaches its bank
``6 + L_IN + 1`` cycles after the map read of slot s is issued, and the read of
slot s reaches its bank 3 cycles after. The difference, 4 + ``L_IN``, must stay
under the 16 empty slots, so a bank never takes a read and a write in the same
cycle, which an assertion in the bank pair checks.

Egress
~~~~~~

The egress calendar names the channel of each slot. Every egress channel has a
64-byte ring of two word slots. Payload bytes are rotated into the ring at the
write pointer with per-byte write enables, and a word slot that fills is read
in the next cycle and registered onto the ``tx_`` outputs. A cell holds at
most 14 bytes, so at most one word completes in a cycle. A channel that is not
aligned drops bytes until a cell with a frame start, and places that frame's
first byte at a word boundary.

Each egress channel counts the payload bytes of every period. At each egress
period boundary it latches ``Cm``, the bytes of the period just ended, and
``Cn``, its running byte total modulo 65,536.

Connection changes
~~~~~~~~~~~~~~~~~~

An ODUflex channel grows or shrinks by whole slots. Because a cell written in
period j is read in period j+1, the ingress calendars change one period before
the map, and the egress calendars follow the map by the five cycles of the read
pipeline. One ``ARM`` write sets it off. The top waits 64 cycles, which covers
the four ring hops from the top node to partition 0 and that node's handshake,
so a standby write sent ahead of the arm is not overtaken. It then raises
``cal_swap_rx`` for one whole period, so that every partition computes the next
period's ``Cm`` with the new slot counts, swaps the ingress calendars at its
end, raises ``cal_swap_tx`` for the following period, and swaps the map and the
egress calendars at that period's end. Every clock gate is held open while the
change is armed, so a partition whose port is off swaps with the others, and
the band keeps counting slots with every port off.

Memories and storage
--------------------

=========================== ================== ====== ==========================
Memory                      Macro              Count  Clock
=========================== ================== ====== ==========================
Bank pair p (p = 0 to 7)    fakeram_256x128    16     tap of pair p
Map pages A and B           fakeram_256x128    2      one tap each
=========================== ================== ====== ==========================

The macro has one port, a read latency of one cycle and only a typical Liberty
view, so its timing is an estimate and carries a 10% derate. Every SRAM sits
behind ``sram_256x128``, every clock gate that the RTL places behind
``clock_gate`` (``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``), and
every synchronizer behind ``sync_2ff``. The project's own behavioural model of
the macro has the LEF's pins and writes the word as given.

The partition has no SRAM, so its storage is flip-flops.

=============================== ========================== ===============
Store                           Size                       Bits at 32 ch.
=============================== ========================== ===============
CDC FIFO                        8 x 264                    2,112
Ingress buffer                  8 x 263                    2,104
Ingress residues                2 x 256 + 10 a channel     16,700
Egress rings                    2 x 256 + 10 a channel     16,700
Calendars                       2 x 2 x 240 x 6            5,760
Per-channel counts and Cm       about 90 a channel         2,900
=============================== ========================== ===============

Resets
------

Each clock domain has its own asynchronous reset. ``rst_core_n`` is
synchronized once at the top, near the south edge, and reaches every
``core_clk`` register through the same number of register stages, so the
whole slice leaves reset in one cycle. Only synchronizer flops have an
asynchronous reset, because the ASAP7 scan flops have none. Every other
register takes its reset synchronously, and data registers take none.

The CDC FIFO's two sides each synchronize the other's reset and hold their own
pointer at zero until both are out of reset. A ring node's core side
synchronizes the ring reset and drops a handshake in progress, so a toggle
register that resets does not look like a new request.

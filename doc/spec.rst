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
that crosses into ``core_clk``. An ingress store on ``core_clk`` follows it.
The store holds 64 words for all the port's channels in one array, with a
linked list for each channel (a head and tail index and a count a channel, a
link an entry, and a map of free entries). Each cycle it chooses the lowest
channel that has a word waiting and whose residue will still have room once
the words already on their way arrive, reads that channel's head entry in the
next cycle and hands the word to the residue in the cycle after. A channel
chosen in one cycle is passed over in the next, because its list head moves on
only in the read stage. One word every other cycle is more than a channel's
slots can drain (14 bytes a cycle, 0.44 words).

A word therefore never waits behind a word of another channel. It waits only
for its own channel's slots, and the store is sized for the words that arrive
between them. With every channel's slots spread evenly a word waits a few
cycles. With the 240 slots cut into one block a channel, each channel's words
wait for its next block: at the client ceiling, with each channel at
``14*(S-1)`` bytes a period and its words offered at an even rate, the words
waiting in store and FIFO together reach 35 for four equal blocks, and 40
when each channel's words come in runs of four (``scripts/ingress_backlog.py``,
which models the store, the residues and cells of 14 bytes). Unequal blocks
with runs of four, and a calendar change that moves a channel's block later,
need up to 64 (design review, CH-19). Store and FIFO hold 72 words, of which
the write side can fill about 6 before it sees the read pointer. A framer that
sends each channel's words for a whole period in one burst would need about
105 (3,360 bytes), which the partition does not hold.

Every channel has a residue of three word slots (96 bytes) used as a ring, with
a head index (0 to 2), a word count (0 to 3) and a byte offset into the head
word. Words are written whole and never shifted. A cell of n bytes
takes bytes ``o`` to ``o+n-1`` of the 64-byte window that starts at the head
word, and the byte shifter that does this sits outside the per-channel state
loop. Whole words keep the loop a small update of offset, head and count, which
meets the clock where a 46-byte byte-aligned residue would not.

Two word slots are too few at full load. A busy channel receives a word about
every 2.3 of its own slots, and a slot drains at most 14 bytes, so its next word
often finds a partial head word and one whole word in the residue. With two
slots that word waited in the store for up to three of the channel's slots,
about 50 cycles. The third slot takes it at once.

Sigma-delta schedule
~~~~~~~~~~~~~~~~~~~~

Each channel has a byte count ``Cm`` for every period and ``S`` slots in the
active ingress calendar. During the last 64 slots of a period the partition
sets ``Cm`` for the next period to the bytes accepted into the residue since
the channel's last set, plus the bytes then waiting in the residue (not those
in the store), plus a margin of one word (32 bytes), limited to ``14*S``. The margin makes a channel drain slightly faster
than it fills, so a burst from the framer finds room in its residue. A channel
whose words had to wait in the store while its residue was full gets the full ``14*S``
instead, and so does a channel with no history: after a clear or a reset, and
until it has accepted words in each of the two intervals between its last three
sets. Without that, a channel that starts from idle is held to the bytes of its
partial first interval, fills its residue and then the store that every
other channel shares. A shared divider then gives
``q = floor(Cm/S)`` and ``r = Cm mod S`` for every channel, so that the
per-slot loop is one addition and one comparison::

    acc = acc + r
    if acc >= S: acc = acc - S; count = q + 1
    else:        count = q

The accumulator starts each period at zero. Over the period the channel is
offered exactly ``Cm`` bytes, each cell the floor or the ceiling of ``Cm/S``.
A cell carries fewer only when fewer bytes wait, and the next period's ``Cm``
then rises by the shortfall. Because ``Cm`` follows the bytes accepted plus the
margin, the residue stays within about one word of empty in steady traffic.
While the ingress calendar is about to swap, ``S`` is taken from the standby
page.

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
1      map read    slot counter, per-pair select ``map_q``                        map pair channel
2      address     ``map_q``                     bank address pins                pair channels
3      bank read   bank ``rd_out``, bank select  ``bank_q[p]``                    pair channel
4      crossbar    ``bank_q[0..7]``              ``xbar_q[e]``                    middle band row
5      transport   ``xbar_q[e]``                 partition input register         egress partition
====== =========== ============================= ================================ ==================

Stage 1 ends on a one-hot select for each pair, which marks the lowest
egress port that names the pair, beside the raw entries of ``map_q``. Only
the port compare and its decode sit behind the map macro's output. Stage 2
takes each pair's source slot through an AND-OR of the eight entry slots,
placed in the pair's channel, and the conflict check of each egress port runs
in the same cycle ahead of the outcome register. The first placement of the
top found stage 2 406 ps short with the whole select behind ``map_q``, and
the second found stage 1 1,172 ps short with the whole select ahead of it.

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
Ingress store                   64 x 263 + 19 a channel    17,400
Ingress residues                3 x 256 + 14 a channel     25,000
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

Each domain learns of another domain's reset only as data, through a
synchronizer of its own, and acts on it at its own clock edge. No flop whose
output reaches one domain's logic takes another domain's reset, so a reset
that falls at any moment can't leave some flops of a domain updated and
others not.

The CDC FIFO's write side stops for its own reset and for the core reset,
which it receives through a synchronizer, and tells the read side. It clears
its pointer two ``rx_clk`` edges later, by which time the read side has
stopped comparing, and it restarts only once the read side's cleared pointer
has arrived, so neither side compares a pointer in mid-jump. It takes words
while it waits for that pointer, since they can't fill the FIFO in the few
cycles. The read side clears its pointer only while the write side is
stopped, and after a core reset it waits until it has seen the write side
stop. The core side holds the reset that it sends to the ingress side until
then, so a core reset shorter than an ``rx_clk`` cycle still stops the write
side. The FIFO reads empty while either side is stopped.

A ring node's core side learns of a ring reset through its own synchronizer
and drops a handshake in progress, aligning its acknowledge toggle with the
request toggle. The ring side clears its request toggle two ring cycles into
the reset, after the core side has dropped the handshake, and the core side
holds the drop for two core cycles after it sees the reset end, because a
short reset can clear the toggle at the edge that ends it and the two cross
in either order. A toggle that the reset clears never looks like a new
request.
While its ring reset lasts, a node drops every ring word, so after power-up no
word from the registers' first contents is carried out or leaves the slice.

Floorplan
---------

The outline is tall: the eight partitions span its width in two stacks of
four, around a central band of three SRAM rows. Every channel between blocks,
and between a block and the die edge, is at most 10 um wide (9.9 um as drawn).

Partition size
~~~~~~~~~~~~~~

The partition's core is its scan netlist's cell area at the starting
utilization of 58%. The synthesis at 16 channels with three-word residues
gives 19,969 um2 of cells after the scan swap, so the core is 34,429 um2. The
top stacks eight partitions, three band rows of 84 um macros and twelve
channels, 372 um in all, and puts a channel on each side for its port
buffers. For a partition of core area A and width W, an outline of 1 wide to
3.5 high needs::

    8 A / W + 372 = 3.5 (W + 20)

which gives W = 327.02 um and a core height of 105.30 um, 390 rows (a whole
number of row pairs, so that the mirrored copies keep their rails). With its
margins the partition is 328.75 x 106.38 um.

=================== ============================== ===================================
Edge of the R0 copy Pins                           Layer
=================== ============================== ===================================
west                ``rx_*``, ``rst_rx_n``         M4
east                ``tx_*``                       M4
south, west half    ``wr_*``                       M5
south, centre       ``core_clk`` at the centre,    M5
                    ``cal_*``, ``ring_*``,
                    ``scan_*``, ``rst_core_n``,
                    ``rst_ring_n`` within 20 um
south, east half    ``rd_*``                       M5
=================== ============================== ===================================

The partition routes M1 to M5, and its supply pins are its M5 straps.

Top level
~~~~~~~~~

The die is 396.58 x 1,387.26 um (aspect 3.50), from the floorplan of the
partition with the 64-word ingress store (the tenth pass's top floorplan
stage, ``flow/oduxc/floorplan.tcl``). From the south edge up:

========================= ================= ============ ==============================================
Item                      y (um)            Orientation  Faces
========================= ================= ============ ==============================================
P7                        9.72 - 137.16     MX           pin channel P6/P7 (band pins north)
P6                        146.88 - 274.32   R0           pin channel P6/P7
P5                        284.04 - 411.48   MX           pin channel P4/P5
P4                        421.20 - 548.64   R0           pin channel P4/P5
band row S, pairs 4 to 7  558.38 - 642.38   MY, R0       each pair's 9.6 um pin channel
band row M, map A and B   651.79 - 735.79   MY, R0       the map pages' pin channel at the centre
band row N, pairs 0 to 3  745.20 - 829.20   MY, R0       each pair's 9.6 um pin channel
P3                        838.63 - 966.07   MX           pin channel P2/P3
P2                        975.79 - 1,103.23 R0           pin channel P2/P3
P1                        1,112.95 -        MX           pin channel P0/P1
                          1,240.39
P0                        1,250.11 -        R0           pin channel P0/P1
                          1,377.55
========================= ================= ============ ==============================================

The partitions span x = 9.50 to 386.64 um. In each band row the eight banks of
four pairs stand 9.6 um apart, from x = 96.34 to 297.52 um, with the west bank
of a pair mirrored so that both banks' pins (on one long edge, on M4) face the
pair's channel. The pair's write register, read register, bank select, hold
buffers and tap stand in that channel and around the pair. The map pages face their own
channel at the centre of row M, and the crossbar, ``xbar_q`` and the band
control logic take the rest of the band. The top routes M1 to M7, with M6
and M7 over the partitions and macros for the sixteen 128-bit buses, and M8
and M9 carry power only. Each two-pin bus net between a partition and the
band takes one repeater in every channel between the partition's pin edge
and the band, in a window of 79 um of the width that belongs to its
partition, so that its wire crosses each partition straight, about 137 um
between repeaters, and the other nets that cross partitions climb a spine
of repeaters in the channels (``flow/oduxc/band_placement.tcl``).

The top's ingress pins stand on the west edge beside their partitions and its
egress pins on the east edge, on M4. ``core_clk`` enters at the centre of the
south edge, with the ring, scan and ``rst_core_n`` pins around it on M5.
``rst_ring_n`` enters on the west edge beside the band: it reaches every
partition's own synchronizers, and from the middle of the height its
farthest load is about 600 um away, against 1,200 um from the south edge. ``rst_core_n`` climbs from its pin under the
taps' column through one repeater in each channel and each gap between the
band's rows, and every synchronizer that it resets hangs on the repeater
nearest to it.

The top's grid has rails on M1 and M2 and straps on M5 to M9, and bumps of
16 um feed it from above (``scripts/bump_sources.py`` writes them as the
sign-off's power sources). The next section derives them.

Power grid
~~~~~~~~~~

The top's grid carries the current of the band and of the eight partitions
from the bumps down to every cell rail, SRAM pin and partition pin. The
static drop limit of 3% a rail is shared out as 2% for the top and 1% for
each partition, so the top's grid may drop 14 mV of the typical corner's
0.7 V on VDD, and 14 mV on VSS. A partition's own grid takes its 1% from its
M5 straps inward.

The sign-off counts each SRAM at 6 mW on top of its Liberty power (about
1.5 mW at half activity) and each partition at the 40.2 mW of its own
sign-off run (fifth pass). The top's own cells drew about 105 mW on the
fourth pass's workload (its 240.2 mW less the SRAMs' 135 mW), and the placed
database puts 58% of their power in the band, about 60 mW.

=================== ========= ========= ==================== ===============
Load                Power     Current   Area (um)            Current density
=================== ========= ========= ==================== ===============
one SRAM            7.5 mW    10.7 mA   16.72 x 84           7.6 uA/um2
band (three rows    195 mW    279 mA    348.19 x 289.97      2.8 uA/um2
and their channels)
one partition       40.2 mW   57.4 mA   328.75 x 106.38      1.6 uA/um2
=================== ========= ========= ==================== ===============

Note that the fourth pass's top sign-off found no power figure in the
partition's run, whose power check had not built, so its partitions drew
nothing. The next sign-off counts them too, about 560 mW in all, and over
the partitions the grid then carries more than half of the current.

The 14 mV are shared out between the levels of the grid as follows. The
partitions draw less current through the mesh, so their feed may take more
than its share.

=================================================== ======
Level                                               Share
=================================================== ======
bump into its M9 straps and across the M8 and M9    6 mV
mesh
M8 down to each macro's pins (M7, M6, M5, V4 to V7) 5 mV
M5 down to the cell rails (V2 to V4, M2, M1)        2 mV
margin                                              1 mV
=================================================== ======

Resistances are the sign-off's: 0.463 ohm a square on M5, 0.380 on M6 and
0.401 on M7 to M9, 17.2 ohm a cut on V2 and V3, 11.8 on V4 and V5, 8.2 on V6
and V7 and 6.3 on V8. The sheet of a layer's straps is the resistance of one
strap a micron times the pitch between straps of a rail.

===== ================= ========= ============= ================= ========= =============
Layer Fifth pass width  Pitch     Sheet         Required width    Pitch     Sheet
      (um)              (um)      (ohm/sq)      (um)              (um)      (ohm/sq)
===== ================= ========= ============= ================= ========= =============
M5    0.12              10.8      41.7          0.216             5.4       11.6
M6    0.288             10.8      14.3          0.544             10.8      7.5
M7    0.544             21.6      15.9          0.544             10.8      8.0
M8    1.6               21.6      5.4           1.6               10.8      2.7
M9    1.6               21.6      5.4           1.6               5.4       1.35
===== ================= ========= ============= ================= ========= =============

Bumps
.....

Each rail's bumps stand 86.4 um apart along a row and the rows are 50 um
apart with the rails alternating, so one bump of a rail feeds A = 4,320 um2.
In the band that is I = 12.1 mA, and over the partitions 7.1 mA. Spreading
from the pad across a mesh of sheet R (the geometric mean of the two
directions) drops about::

    dV = I R (ln(b / a) - 1/2) / (2 pi)

where b = (A / pi)^(1/2) = 37.1 um is the radius of the bump's share and a
is the radius of the pad's contact with its straps. On the fifth pass's
grid, M8 with M6 across and M9 with M7 along give R = (3.93 x 4.04)^(1/2) =
4.0 ohm, and the pad meets one 1.6 um strap (a = 0.8 um), so the band drops
25.6 mV at this level alone. To keep to 6 mV, R (ln(b / a) - 1/2) must stay
under 2 pi x 6 mV / 12.1 mA = 3.1 ohm. The deck allows M8 and M9 at most
2 um wide (M8.W.5, M9.W.5), so the conductance comes from more straps. With
M9 pairs every 5.4 um, each 16 um pad meets three straps of its rail
(a = 3.2 um), and with M8 pairs every 10.8 um and the M6 and M7 of the table
R = (1.99 x 1.15)^(1/2) = 1.5 ohm. That gives 3.0 ohm and 5.7 mV in the
band, and 3.3 mV over the partitions.

The pads keep their size and pitch. The first row stands 25 um, half a row,
above the south edge: from 60 um it left the south partition fed from one
side, and P7 dropped 37.9 mV (table below). The rows end where the straps
end. The grid ends each M9 strap on the last M8 strap of its rail, which on
the fifth pass's die of 1,218.78 um is at 1,197.3 um for VDD, so the row at
1,210 um put its points off the straps and the sign-off could not feed
there.

Macro pins
..........

The sign-off's solver feeds each of a macro's pin shapes at its centre and
joins those centres inside the macro. An SRAM's 110 M4 stripes on each rail
therefore draw their current on the macro's vertical centre line, 97 uA
each, and a partition's 61 M5 straps on each rail draw theirs on the
partition's middle line, 0.94 mA each. The grid must bring straps to those
lines.

On the fifth pass's grid the nearest M6 strap of a rail can be 5.4 um from a
partition's middle line, so each partition strap feeds through 20.8 ohm of
its 0.12 um M5 and a V5 of two cuts (5.9 ohm) on either side, about 12 mV.
An SRAM's nearest M5 strap can be 5.4 um from its centre line, and a single
0.12 um strap then carries 10.7 mA between M6 straps 10.8 um apart, with two
cuts into each M6, over 18 mV before the current reaches M6.

The required grid adds a macro grid to each kind of macro.

=================================== ======================================= ==========
Path                                Required                                Drop (mV)
=================================== ======================================= ==========
partition strap centre to M6        an M6 pair along the middle line, V5 of 0.7
                                    16 cuts
M6 to M7                            0.174 mA/um, M7 straps 10.8 um apart    1.8
M7 to M8                            1.88 mA, M8 pair at most 5.4 um away    up to 3.7
SRAM stripe centre to M5            an M5 pair of 0.408 um on the centre    0.2
                                    line, V4 of 7 cuts
M5 along the SRAM                   0.127 mA/um, M6 straps 10.8 um apart    2.1
M5 to M6                            V5 of 56 cuts, 1.37 mA                  0.3
M6 to M7                            M7 straps at most 5.4 um away           up to 2.6
=================================== ======================================= ==========

A partition then drops up to 6.2 mV in its feed and 9.5 mV in all, and an
SRAM up to 5.2 mV in its feed and 10.9 mV in all.

Cell rails
..........

Band logic and the channels' repeaters sit on M1 and M2 rails (together
about 28 ohm/um), fed through a V2 to V4 stack (about 20 ohm) at each M5
strap. The densest cluster on the placed database, the bus repeaters in the
pin channel between P2 and P3, draws 1.25 mW over 60 x 9.7 um, 3.1 uA/um2 at
half activity, so the rails are sized for 6 uA/um2. Under M6 straps 10.8 um
apart, the fifth pass's M5 straps of 0.12 um every 10.8 um drop 5.7 mV from
M6 to such a cell. M5 straps of 0.216 um every 5.4 um drop 1.7 mV (1.0 in
M5, 0.35 in the stacks and 0.33 in the rails).

Measured drop
.............

``scripts/grid_drop.tcl`` measured both grids on the sixth pass's placed
top database (die 351.65 x 1,231.74 um, 78,100 instances), the required one
drawn on a copy of it with its feed points from the bumps above. Every input toggles in half its cycles (activity 0.5), and in the
last row in every cycle (activity 1.0). The placed database has no clock
tree and no hold buffers, so its top cells draw 34.9 mW (band 20.1 mW)
against about 105 mW on the fourth pass's workload, and these figures are
estimates until the sign-off's ir check runs on a final database.

======================= ======== ============ ============ ============= ============ ==========
Grid                    Activity VDD          VSS          Band          Partitions   Channels
======================= ======== ============ ============ ============= ============ ==========
fifth pass              0.5      46.0 mV      41.0 mV      46.0 mV (map  37.9 mV      25.8 mV
                                 (6.57%)      (5.85%)      page SRAM)    (P7)
required                0.5      11.5 mV      12.5 mV      12.5 mV (map  9.6 mV (P0)  6.6 mV
                                 (1.64%)      (1.78%)      page SRAM)
required                1.0      11.5 mV      12.5 mV      12.5 mV (map  9.7 mV (P0)  11.7 mV
                                 (1.64%)      (1.79%)      page SRAM)
======================= ======== ============ ============ ============= ============ ==========

``flow/oduxc/pdn.tcl`` and ``scripts/bump_sources.py`` still draw the fifth
pass's grid and bumps, which miss the limit by a factor of 3.3 at the
placement. On the required grid the map pages' SRAMs, in the middle of the
band, keep the least margin, 1.5 mV on VSS. The drop has not been measured
on a final database of either grid, and the deck has run on the required
grid only over a clipped fixture, where its one new rule (M4.W.3) marks the
V4 landings on the SRAM pins, which the sign-off counts as the macro's own.

Checking the grid
.................

Run ``scripts/grid_drop.tcl`` from the project root on a placed or later
top database to see the drop that the sign-off's ir check would give::

    GRID_DB=build/oduxc/place.odb GRID_OUT=build/grid_drop \
      openroad -no_init -no_splash -exit scripts/grid_drop.tcl

It gives M8, M9 and the vias the sign-off's resistances, feeds each rail at
the points of ``power.sources`` in ``signoff/oduxc.toml``, adds 6 mW to each
SRAM and the partition's figure to each partition, and solves VDD and VSS.
It prints each rail's worst drop, with the instance and its place, and the
worst in the band, the partitions and the channels. It exits with 1 when a
rail drops more than the limit in ``signoff/oduxc.limits.toml``, and also
when a file is missing, a line of the feed points does not read, the feed
points were written for another die or lie off the straps, or the solver
stops.

================= ============================ =======================================
Setting           Default                      Meaning
================= ============================ =======================================
GRID_DB           build/oduxc/place.odb        top database
GRID_OUT          build/grid_drop              folder for the feed points and the
                                               voltage files
GRID_CONFIG       signoff/oduxc.toml           feed points (``power.sources``)
GRID_SOURCES      config                       ``die`` takes the points that
                                               ``scripts/bump_sources.py`` gives for
                                               the database's die instead
GRID_ACTIVITY     0.5                          toggles a cycle at every input, at most
                                               1; inputs that the constraints tie off
                                               and tie cells stay still
GRID_PARTITION_MW 40.2                         power of each partition
GRID_LIMITS       signoff/oduxc.limits.toml    limit and SRAM power
GRID_SDC          constraints/oduxc.func.sdc   clocks for the power estimate
================= ============================ =======================================

A run takes about 8 minutes and 5 GB. ``scripts/grid_drop_selftest.sh``
shows each way it fails on a fixture of its own (``tests/cases/grid_drop``).

Clock plan
----------

``core_clk`` is a planned H-tree trunk with one gated tap per partition, per
bank pair, per map page and one for the band control logic, 19 in all, and a
tree below each tap. There is no mesh. It follows the mesh-less form of
multisource distribution, in which the H-tree's end points are the tap points
of local trees ("What's the Difference Between CTS, Multisource CTS, and
Clock Mesh?", section "Mesh-Less Multisource CTS"), and keeps most of the
insertion on the shared trunk, where on-chip variation does not add to skew
(same article, section "Amount Of Shared Path"). Every path to a partition
tap has the same wire length and load, which removes the first cause of skew
listed in "Automated Tool to Generate Global Clock Distribution for Spine
Structure", section 2.1.3.

================================= ============================ ==============
Segment                           From, to                     Length (um)
================================= ============================ ==============
trunk                             south pin (174.1, 0) to the  610
                                  root in row M (174.1, 609.6)
root to stack nodes               root to the trunk channels   372 each way
                                  at y = 237.1 and 981.7
stack node to partition taps      to the pin channels at       116 each way
                                  y = 121.0, 353.2, 865.6,
                                  1,097.8
root to band taps                 along rows S, M and N to     up to 150
                                  the pair and page channels
================================= ============================ ==============

The path to a partition tap is 1,098 um, the same for every partition tap,
so the partition taps balance by construction. The band branch is
shorter and is padded so that all 19 tap arrivals agree within 20 ps at SS and
FF. Trunk buffers stand only in channels, which lie about 116 um apart along
the trunk, and its wires use M6 and M7 at double width and double spacing.

The insertion limit is 595 ps at SS from the south pin to every register,
the partitions' registers included, and it divides as follows.

=============================== ======= ==========================================
Part                            Budget  Basis
=============================== ======= ==========================================
trunk, south pin to a tap       300 ps  1,098 um of M7 at double width (about 6.3
                                        ohm and 0.20 fF a um) repeated by
                                        ``CKINVDCx20`` every 90 um or so, about
                                        25 ps a stage at SS, 12 stages
tap gate to partition pin       40 ps   ``ICGx5`` driving the partition's clock
                                        pin 2 um away
partition tree, gate included   215 ps  a root at the pin, six buffer levels of
                                        about 28 ps and a leaf gate of 45 ps
margin                          40 ps   detours and on-chip variation on the
                                        trunk
total                           595 ps
=============================== ======= ==========================================

Every local gate of the partition is a leaf of its tree: the tree stage
copies each gate once a cluster of at most 16 registers within 40 um, places
each copy at its registers and sizes it for its load, so that no gate roots
a tree of its own. A group of fewer than 8 registers keeps its enable as a
multiplexer. The registers and gates within four logic levels of the rx
inputs (buffers and inverters count as none) hang on a branch of their own
from a buffer at the ``rx_clk`` pin, padded at the tree stage to at most
45 ps before the clock's median. The port registers must stay inside the
window of 5% of the ``rx_clk`` period (100 ps) around the mean arrival over
all of the clock's registers, at every corner; on the routed database the
change stage therefore puts delay buffers at the branch's root while each
brings the port register farthest from that mean nearer to it. A register
of that branch without a gate is moved beside the branch's gates. Every partition register also sits behind its tap's gate, so the
whole of the partition counts as gated across the hierarchy. The top's own
registers and SRAM clock pins are padded to the partition taps' arrival plus
the partition's insertion, so they meet the same limit. A tap gate's chain
of pad buffers stands between the gate and its tree; a local gate of the
band takes its chain ahead of its clock pin, so that its enable is checked
at the time its registers are clocked, and takes the tap gates' ``ICGx5``. Each gate's enable
register and ring-pending synchronizer hang on an ungated branch at the tap,
placed beside the gate, and the enable path then has one cycle less the
subtree's latency, on-chip variation and the gate's setup, about 680 ps.
Each free branch is delayed by half the difference between the gate's
enable slack and the enable register's, leaving at least 60 ps on the
gate's enable. The band tap's free branch also clocks the core reset
synchronizer, so there the delay stands ahead of the enable register's
clock pin alone. The
OR that forms each enable from ``hold_open``, the tap's open condition and its
synchronized pending flag is a kit cell (``OR3x1_ASAP7_75t_R``, or
``OR2x2_ASAP7_75t_R`` at a pair tap) placed with them, so that synthesis can't
merge it into the band controller's open-condition logic at the centre of the
die.

The flow builds the trunk from clock inverters (``CKINVDCx20``), one in each
stack channel that the path crosses, because an inverter stage takes about
half a buffer's delay. Every path from the south pin to a partition tap
passes 12 stages: six up the trunk to the root between the map pages, four
along a branch to the middle trunk channel of its stack, and one leaf that
drives the gates of the two partitions facing its pin channel. Each band row
has a row driver at its centre and two half-row drivers in the gaps between
its pairs, so its four pair taps see equal wires. The map and band taps share
a driver beside the root. Each band group is then padded by pairs of
inverters until its mean arrival is within half a pair (about 12 ps) of the
partition taps' mean. The trunk's nets carry a rule of double width and
double spacing. The tree builder then grows a tree below each band gate and
each free branch, with the SRAM clock pins on the register tree of their
tap.

Each ``rx<p>_clk`` enters at the west edge beside partition p and meets one
buffer at the top. ``ring_clk`` enters at the south edge and is balanced to
the partitions' ring pins.

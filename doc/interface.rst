Interface
=========

The ODUXC slice switches eight ports. Every port has an ingress side, on which
the framer delivers 256-bit words on its own ``rx<p>_clk``, and an egress side,
on which the slice delivers 256-bit words on ``core_clk``. A register ring on
``ring_clk`` programs the slice and reads its status. This page gives what you
see at the ports and registers of the top level ``oduxc`` and of the port
partition ``oduxc_port``. Bytes are numbered from the least significant end of
a bus, so byte ``i`` of ``rx_data`` is ``rx_data[8*i+7:8*i]``.

Top level ports
---------------

``<p>`` runs from 0 to 7. Every input is sampled and every output is launched
on the rising edge of the clock in the last column.

=================== ====== ======= ============ =====================================================
Port                Dir    Width   Clock        Meaning
=================== ====== ======= ============ =====================================================
``core_clk``        in     1                    switch clock, 1.0625 GHz, enters at the south edge
``ring_clk``        in     1                    register ring clock, 125 MHz, asynchronous
``rx<p>_clk``       in     1                    framer clock of port p, 500 MHz, asynchronous
``rst_core_n``      in     1       async        core reset, low active
``rst_ring_n``      in     1       async        ring reset, low active
``rst_rx<p>_n``     in     1       async        ingress reset of port p, low active
``rx<p>_valid``     in     1       rx<p>_clk    a word is offered
``rx<p>_sof``       in     1       rx<p>_clk    byte 0 of the word is the first byte of a frame
``rx<p>_chan``      in     6       rx<p>_clk    ingress channel of the word
``rx<p>_data``      in     256     rx<p>_clk    32 bytes of the channel's stream
``tx<p>_valid``     out    1       core_clk     a word is delivered
``tx<p>_sof``       out    1       core_clk     byte 0 of the word is the first byte of a frame
``tx<p>_chan``      out    6       core_clk     egress channel of the word
``tx<p>_data``      out    256     core_clk     32 bytes of the channel's stream
``tx<p>_cm``        out    12      core_clk     regenerated Cm of the channel
``tx<p>_cn``        out    16      core_clk     regenerated Cn of the channel
``ring_in_valid``   in     1       ring_clk     a ring word enters the slice
``ring_in_data``    in     64      ring_clk     ring word
``ring_out_valid``  out    1       ring_clk     a ring word leaves the slice
``ring_out_data``   out    64      ring_clk     ring word
``scan_en``         in     1       any          scan shift enable; opens every clock gate
``scan_in``         in     N       any          scan chain inputs, one a chain
``scan_out``        out    N       any          scan chain outputs
=================== ====== ======= ============ =====================================================

``tx<p>_chan``, ``tx<p>_data``, ``tx<p>_sof``, ``tx<p>_cm`` and ``tx<p>_cn``
hold their last value when ``tx<p>_valid`` is low. The egress processor must
take a word on every cycle in which ``tx<p>_valid`` is high: there is no
back-pressure on either side.

Calendar and throughput
-----------------------

A calendar period is 256 cycles of ``core_clk``, numbered by slot 0 to 255.
Slots 0 to 239 carry one 128-bit cell from every ingress port into its bank
pair and one cell out of the crossbar to every egress port, and slots 240 to 255
carry none. A port therefore moves 240 cells of 128 bits every 256 cycles, which
is 127.5 Gb/s at 1.0625 GHz.

A cell carries at most 14 bytes of one channel, so a port carries at most
240 x 14 = 3,360 bytes a period, or 111.6 Gb/s of client data. The framer may
assert ``rx<p>_valid`` on at most 87% of ``rx<p>_clk`` cycles (111.4 Gb/s), and
a channel must be given enough slots for its rate. With ``B`` bytes of a
channel arriving in a period, it needs at least ``ceil(B / 14) + 1`` ingress
slots. An ODU4 therefore needs 227 of the 240 slots.

Ingress words
-------------

A word offered with ``rx<p>_valid`` high is taken into the port's ingress
FIFO, unless the word is dropped:

======================================================================================== ===============================================
Condition                                                                                Outcome
======================================================================================== ===============================================
port off (its clear runs, from the period boundary after ``port_enable[p]`` goes to 0)   dropped, counted in ``RX_DROPPED``
core side of the port in reset                                                           dropped, counted in ``RX_DROPPED``
ingress side of the port in reset (``rst_rx<p>_n``)                                      dropped, not counted
FIFO full                                                                                dropped, counted in ``RX_OVERFLOW``
``rx<p>_chan`` at or above ``CHANNELS``                                                  taken, then dropped, counted in ``RX_BADCHAN``
======================================================================================== ===============================================

Each channel's bytes leave in the order in which they were offered. Words of
different channels may be offered in any order.

Words wait in the port for their channel's slots, up to 72 words in all (64 in
a store shared by the port's channels and 8 in the FIFO, of which the write
side can fill about 6 before it sees the read side's pointer). While the store
has a free entry, a word never waits behind a word of another channel. The port
loses no word, whatever the placement of each channel's slots, while each
channel's words are offered at an even rate over the period and at most four
words ahead of it, and while no channel's bytes in a period exceed those of the
period before by more than 1,024 (32 words). A channel that accepted no word in
one of its last two intervals may start at any rate that its slots carry. A
framer that bunches a channel's words further can fill the port while the
channel waits for its slots, and the words it then offers are counted in
``RX_OVERFLOW``.

A channel's ``Cm`` follows its bytes of the period before (see "Cells and
banks"), so the words of a rise in its rate wait in the store until the next
period, which gives the channel ``14*S``. Words of a channel whose last slot a
calendar change removes stay in the store until the port is switched off, and
take entries from the port's other channels. Stop a channel's words a period
before you remove its last slot. ``rx<p>_sof`` marks a word
whose byte 0 starts a frame. A frame is any whole number of words, so ODU
frames of 15,296 bytes (478 words) start on word boundaries.

Egress words
------------

For every egress channel, the slice delivers the bytes of the ingress channel
that its egress slots are mapped from, in order, as 32-byte words. An egress
channel starts delivering at the first frame start that it receives after the
port is switched on, after a reset, or after an alignment error, and its first
word then has ``tx<p>_sof`` high. A later frame start that does not fall on
byte 0 of a word is an alignment error: the bytes received since the last
word, up to 44 with those of the frame start's own cell, are dropped,
``TX_ALIGN_ERRORS`` counts it, and delivery restarts at that frame start.
Words of different channels leave in any order.

``tx<p>_cm`` is the number of payload bytes that the channel received in the
last complete calendar period. ``tx<p>_cn`` is the total number of payload
bytes that the channel had received up to the end of that period, modulo
65,536. Both are taken at the same period boundary and follow the egress
calendar, so they change only between periods.

Cells and banks
---------------

Every ingress slot whose calendar entry is valid produces a cell, even an empty
one. A cell is 128 bits: a 16-bit header in bits 15:0 and payload bytes in bits
127:16, payload byte ``i`` in bits ``16+8i+7:16+8i``.

========== ======== ===============================================================
Bits       Field    Meaning
========== ======== ===============================================================
3:0        count    payload bytes in the cell, 0 to 14
4          start    a frame starts in this cell
8:5        offset   payload byte at which the frame starts, valid when ``start``
15:9       spare    0 when written, ignored when read
========== ======== ===============================================================

The cell's payload count follows the channel's sigma-delta schedule. For a
period in which the channel has ``S`` slots and a byte count ``Cm``, its k-th
slot (k = 1 to S) is given ``floor(k*Cm/S) - floor((k-1)*Cm/S)`` bytes, which
is the floor or the ceiling of ``Cm/S``. A cell carries fewer bytes only when
fewer of the channel's bytes wait in its residue. ``Cm`` for the next period is set once in the
last 64 slots of a period, limited to ``14*S``:

========================================================= ======================================
Case                                                      Cm for the next period
========================================================= ======================================
first period after the port comes on, or after a reset    ``14*S``
no word accepted in one of the last two intervals         ``14*S``
a word of the channel waited in the store with its        ``14*S``
residue full since the last set
otherwise                                                 bytes accepted into the channel's
                                                          residue since the last set, plus
                                                          bytes waiting in it, plus 32
========================================================= ======================================

An interval runs from one set of the channel's ``Cm`` to the next. The first
interval starts when the port comes on or leaves reset, and an interval before
it counts as one without words.

Port p writes the cell of slot s into bank ``wr_page`` of bank pair p at
address s, where ``wr_page`` is the parity of the period. The crossbar reads in
period k the bank that was written in period k-1. A word read in period k from
a pair whose port was not on throughout periods k-1 and k is delivered invalid
(``rd_valid`` low) and counted in ``XBAR_INVALID``. Here a port is on in a
period when ``PORT_ENABLE`` had switched it on at that period's start, which
the top reports on ``cal_on``.

Slot map and crossbar
---------------------

The slot map has two pages, A and B, of 256 entries of 128 bits, and one page is
active. The entry of slot s holds 16 bits for each egress port e, in bits
``16e+15:16e``:

========== ============= ==========================================================
Bits       Field         Meaning
========== ============= ==========================================================
15         valid         egress port e receives a cell in slot s
14:12      source_port   ingress port whose bank pair is read
11:4       source_slot   slot of the source period that is read
3:0        spare         stored and read back, otherwise ignored
========== ============= ==========================================================

In slot s of period k, egress port e with a valid entry receives the cell that
port ``source_port`` wrote in slot ``source_slot`` of period k-1. Entries of
an egress port that is off are ignored. Entries of slots 240 to 255 are
ignored.

Egress ports that name the same source port must name the same source slot.
They then share one bank read (multicast) and receive the same cell. Where
valid entries of one slot name the same source port with different source
slots, the lowest egress port that names that source port wins the bank read.
Ports that name the winner's source slot share its read and are not counted in
``MAP_CONFLICTS``. Each port that names another slot of that pair receives an
invalid word and is counted once in ``MAP_CONFLICTS``. A loser is counted in
``MAP_CONFLICTS`` only, also when its source pair is off.

At the partition, the word of a slot arrives on ``rd_valid`` and ``rd_data``
together with the slot's number on ``cal_slot``. The egress calendar entry of
that slot names the egress channel, and the cell's payload bytes are appended
to that channel's stream. A valid word in a slot whose egress calendar entry
is invalid is dropped.

Connection changes
------------------

The ingress calendar, the slot map and the egress calendar each have an active
and a standby page. Software writes the standby pages, then writes ``ARM``.
The change is applied in three steps at period boundaries:

1. The ingress calendars of every partition swap at boundary j.
2. The slot map swaps at boundary j+1.
3. The egress calendars swap at the boundary j+1 of the words that the map of
   period j+1 reads, five cycles after the map.

Boundary j is the second period boundary after the arm takes effect, so the
partitions know a whole period ahead which calendar page the next period uses.
An arm takes effect 64 ``core_clk`` cycles after the top node carries out the
``ARM`` write. That is more than the six ring cycles in which any ring write
sent ahead of it reaches its node and is carried out there, so such a write
takes effect first. A swap exchanges the two pages: after it, the
standby page holds the entries that were active.

Until the arm takes effect, ``STATUS`` reads ``ARMED`` 0 with the old page,
and standby writes are taken into the change. From the moment the arm takes
effect until the egress calendars have swapped, ``ARMED`` reads 1 and every
ring write to a standby page (ingress calendar, egress calendar, slot map) is
refused. Every partition takes part in the swap whether its port is on or off,
because every clock gate is held open while a change is armed.

Register ring
-------------

The ring is a chain of registers on ``ring_clk`` through nine nodes: it enters
at ``ring_in``, passes partitions 7, 6, 5 and 4, the top node, partitions 3, 2,
1 and 0, and leaves at ``ring_out``. Each node adds one cycle. A ring word is
64 bits:

========== ========== ================================================================
Bits       Field      Meaning
========== ========== ================================================================
63:62      kind       0 read command, 1 write command, 2 response done,
                      3 response refused
61:58      node       0 to 7 partition, 8 top node; other values reach no node
57:48      tag        returned unchanged in the response
47:32      address    register address inside the node
31:0       data       write data, or read data in a response
========== ========== ================================================================

A node takes a command whose ``node`` field is its own and that arrives while
it has no access in progress. It removes the command from the ring, carries out
the access in the ``core_clk`` domain through a request and acknowledge
handshake, and then sends the response, with the command's node, tag and
address, in the first cycle in which the word arriving at the node is idle
(``ring_in_valid`` low there). A command for the node that arrives while it is
busy, or while its core side is in reset, passes on as a response refused with
its data unchanged. Responses and commands for other nodes pass unchanged. A
write's response carries the command's data, done or refused, and so does any
refused response to a read.

A write whose address is read-only or unmapped, or whose value is out of range,
is refused. A ``PORT_ENABLE`` write with any of bits 31:8 set is refused. A
calendar write ignores bits 31:7. A read of an unmapped address returns 0.
Every access that does not collide with another takes at most 16 ring cycles
from ``ring_in`` to the response at ``ring_out``, with the ring otherwise idle.

While a node's own ring reset is asserted, the node drops every ring word that
reaches it and takes no command, so no word is left on the ring from before the
reset or from power-up. The ring side of a node
with its core side in reset keeps running.

Top node registers
------------------

Node 8. Values are the low bits of ``data``; the rest read 0.

============ ============== ====== ===================================================================
Address      Name           Access Meaning
============ ============== ====== ===================================================================
0x0000       PORT_ENABLE    RW     bit p switches port p on; resets to 0
0x0001       ARM            W      any value arms a change; refused from an accepted ``ARM`` until
                                   ``ARMED`` clears
0x0002       STATUS         R      bit 0 ``ARMED``; bit 1 active map page (0 A, 1 B)
0x0003       MAP_CONFLICTS  R      losing entries, 16 bits, wraps
0x0004       XBAR_INVALID   R      valid entries delivered invalid for a page, 16 bits, wraps
0x1000+4s+w  MAP_STANDBY    RW     word w (0 to 3) of the standby map entry of slot s, bits 32w+31:32w
============ ============== ====== ===================================================================

A write to ``MAP_STANDBY`` with w from 0 to 2 is held in a staging register. A
write with w = 3 writes the staging register and its own word to slot s of the
standby page, so you write the four words of an entry in the order 0, 1, 2, 3.
Reads return the standby page.

A read of ``ARM`` returns 0.

Port on and off
---------------

Switching port p off (``PORT_ENABLE[p]`` from 1 to 0) runs a clear from the
next period boundary, where ``cal_on`` falls. Until then the port runs as
before. From the boundary, ``tx<p>_valid`` and the port's cell writes stop,
ingress words are dropped and counted in ``RX_DROPPED``, and the port's FIFO,
ingress buffer, residues, schedules, reassembly buffers and Cm state are
emptied. The clear also restarts every egress channel's ``Cn`` at 0, and a core
reset does the same. The calendars and counters keep their values.

Bytes that the port took before the boundary and that are still held in it are
lost in the clear, without a count. The cells that the port wrote in the last
period before the boundary are read while it is off, so they are delivered
invalid, as given under Cells and banks. The ingress side learns of the clear
through an ``rx<p>_clk`` synchronizer, so a word offered in the first one or
two ``rx<p>_clk`` cycles of the clear is still taken and is lost with the rest.

The top closes the partition's clock gate one period after the boundary, and
the bank pair's gate one period after that.

Switching port p on opens its gates at once. Cells and egress words start at
the first period boundary at least 16 cycles later, and egress channels start
delivering at their first frame start after that.

Partition registers
-------------------

Node p for partition p. Channel numbers at or above ``CHANNELS`` are out of
range.

============ ================= ====== ==============================================================
Address      Name              Access Meaning
============ ================= ====== ==============================================================
0x0000+s     RX_CAL_STANDBY    RW     ingress calendar standby entry of slot s (0 to 239)
0x0100+s     RX_CAL_ACTIVE     R      ingress calendar active entry of slot s
0x0200+s     TX_CAL_STANDBY    RW     egress calendar standby entry of slot s (0 to 239)
0x0300+s     TX_CAL_ACTIVE     R      egress calendar active entry of slot s
0x0400       RX_DROPPED        R      ingress words dropped while off or in core reset, 16 bits
0x0401       RX_OVERFLOW       R      ingress words dropped on a full FIFO, 16 bits
0x0402       RX_BADCHAN        R      ingress words with an out-of-range channel, 16 bits
0x0403       TX_ALIGN_ERRORS   R      egress alignment errors, 16 bits
0x0404       CHANNELS          R      the partition's channel count
============ ================= ====== ==============================================================

A calendar entry is ``{valid, channel}``: bit 6 valid and bits 5:0 the channel.
A write with a valid entry and an out-of-range channel is refused. Calendars
reset to all entries invalid, with page 0 active. An invalid calendar entry's
channel bits are undefined after reset. A write keeps only the low
ceil(log2(``CHANNELS``)) bits of the channel, and the other channel bits read
0. Addresses of slots 240 to 255 are unmapped.

Counters reset to 0 with their own side's reset and wrap. ``RX_DROPPED`` and
``RX_OVERFLOW`` count a word at most one ``rx<p>_clk`` cycle and three
``core_clk`` cycles after it is offered. ``RX_BADCHAN`` counts a word when it
leaves the FIFO, after the words ahead of it.

Resets
------

Every reset is asynchronous and low active, and each clock domain has its own.

============== ===================================================================================
Reset          What it does
============== ===================================================================================
rst_core_n     Every ``core_clk`` register of the slice. All ports switch off, calendars and
               core-side counters clear, map page A becomes active and no change is armed. The map
               macros keep their contents, which are undefined after power-up, so load and
               swap a map before switching a port on. Every clock gate is open during the
               reset and for its pipeline depth after it. Ring commands to any node are
               refused while it lasts.
rst_ring_n     The ring side of every node. Ring words on the ring are dropped, an access in
               progress is lost and no response comes for it. The core sides drop any
               handshake in progress.
rst_rx<p>_n    The ingress side of port p: its input registers, the FIFO's write side and the
               ``RX_DROPPED``, ``RX_OVERFLOW`` counters. The FIFO empties, and its read side
               holds its pointer at zero until both sides are out of reset. The port's other
               state and its traffic on other ports go on.
============== ===================================================================================

``rst_core_n`` is synchronized once at the top and reaches every
``core_clk`` register through the same number of register stages, so every
register leaves reset in the same cycle. ``rst_ring_n`` and ``rst_rx<p>_n``
are synchronized inside each partition, and ``rst_ring_n`` also at the top node.
A reset ends for the logic behind it when its synchronized copy is released:

============== ======================================================================
Reset          Logic leaves reset, and takes a transfer again
============== ======================================================================
rst_core_n     at the fourth ``core_clk`` edge after the input rises (two synchronizer
               stages and two distribution stages); ring nodes carry out commands
               from the third ``ring_clk`` edge after that
rst_ring_n     at the second ``ring_clk`` edge after the input rises
rst_rx<p>_n    at the second ``rx<p>_clk`` edge after the input rises
============== ======================================================================

A word or a ring command offered in the first cycle after its reset ends, as
the table gives it, is taken. One offered earlier is dropped or refused as
described above. ``rst_ring_n`` is timed against ``ring_clk`` at the slice's
pin, so every node leaves a ring reset at the same edge, and a command offered
at ``ring_in`` in the first cycle after the ring reset ends reaches its node
and is taken. Hold every reset low for at least four ``ring_clk`` cycles.

Each domain learns of another domain's reset through a synchronizer of its
own. The ingress side of a port therefore sees a core reset two or three
``rx<p>_clk`` cycles after its logic enters reset, and a word offered in those
cycles is taken into the FIFO and then lost without a count.

The synchronizer passes a fall of ``rst_core_n`` at once, so the logic enters
reset at the second ``core_clk`` edge after ``rst_core_n`` falls, through the
same two distribution stages. A ``tx<p>`` word can leave up to and including
that edge. A region whose clock gate is closed enters reset at the third edge,
once the reset has opened its gate. A node learns of a core reset through a
two-stage ``ring_clk`` synchronizer, so it may take a command in the first
three ``ring_clk`` cycles after ``rst_core_n`` falls, and it answers that
command refused.

Port partition
--------------

``oduxc_port`` is placed eight times as ``u_port0`` to ``u_port7``. It has the
parameter ``CHANNELS``, fixed in the package ``oduxc_pkg``, and the ports below.

=================== ====== ======= ============ =====================================================
Port                Dir    Width   Clock        Meaning
=================== ====== ======= ============ =====================================================
``core_clk``        in     1                    gated ``core_clk`` from the partition's tap
``rx_clk``          in     1                    framer clock
``ring_clk``        in     1                    ring clock
``rst_core_n``      in     1       core_clk     core reset, already synchronized at the top
``rst_rx_n``        in     1       async        ingress reset
``rst_ring_n``      in     1       async        ring reset
``rx_*``            in             rx_clk       as ``rx<p>_*`` at the top
``tx_*``            out            core_clk     as ``tx<p>_*`` at the top
``wr_valid``        out    1       core_clk     a cell for the bank pair
``wr_page``         out    1       core_clk     bank of the pair, the period parity
``wr_slot``         out    8       core_clk     slot of the cell, the bank address
``wr_data``         out    128     core_clk     the cell
``rd_valid``        in     1       core_clk     a valid word from the crossbar
``rd_data``         in     128     core_clk     the cell
``cal_slot``        in     8       core_clk     slot of the word on ``rd_*`` in the same cycle
``cal_parity``      in     1       core_clk     parity of that slot's period
``cal_on``          in     1       core_clk     the port is on; low runs the clear
``cal_armed``       in     1       core_clk     a change is armed; standby writes are refused
``cal_swap_rx``     in     1       core_clk     high through the period at whose end the ingress
                                                calendar swaps
``cal_swap_tx``     in     1       core_clk     high through the period at whose end the egress
                                                calendar swaps
``ring_in_valid``   in     1       ring_clk     ring word from the previous node
``ring_in_data``    in     64      ring_clk
``ring_out_valid``  out    1       ring_clk     ring word to the next node
``ring_out_data``   out    64      ring_clk
``ring_pending``    out    1       ring_clk     the node has a core access in progress
``scan_en``         in     1       any          scan shift enable
``scan_in``         in     K       any          scan chain inputs
``scan_out``        out    K       any          scan chain outputs
=================== ====== ======= ============ =====================================================

All ``cal_`` inputs describe the slot whose word is on ``rd_*`` in the same
cycle, so they change with the slot. ``cal_on`` rises and falls only between
slot 255 and slot 0. The partition writes the cell of slot s on ``wr_*``
exactly ``L_IN`` cycles after ``cal_slot`` is s at its pins, where ``L_IN`` is
fixed in ``oduxc_pkg``. The top opens the partition's clock gate from
``ring_pending``, from ``cal_on``, while a change is armed, and during reset.

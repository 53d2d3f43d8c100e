Integration
===========

The ODUXC slice is delivered as one hard block, ``oduxc``, which you place
four times on the switch chip. Each copy holds eight port partitions
(``oduxc_port``, hardened once and placed eight times) around a band of 18
``fakeram_256x128`` SRAMs. It takes ``core_clk`` from the switch PLL, one
``rx<p>_clk`` from each port's framer and ``ring_clk`` for its register
ring, and it is fed from bumps over its own M8 and M9 grid. This guide gives
what you need to place, connect, clock, power, test and program it. The
ports and registers themselves are specified in the ODUXC slice interface
specification, and the design behind them in the ODUXC slice specification.

The slice is not signed off. Every figure below names the run record that it
comes from. The sixth pass has a final partition but no final top, so the
top's routed figures are still the fourth pass's. Figures that rest on the SRAM's typical-only model are listed at
the end of this guide.

Views
-----

``make views`` builds every view into ``build/views/`` from the final
databases of both levels, and checks them (``flow/views.sh``).

=========================== ===============================================================
File                        Content
=========================== ===============================================================
``oduxc.gds``               the top's layout, merged with the partition's layout; the SRAM
                            cells are empty, since the kit has no SRAM layout, and you
                            merge the SRAM's own layout into them
``oduxc_port.gds``          the partition's layout
``oduxc.lef``               the top's abstract: signal pins on M4 and M5, M1 to M7
                            obstructed across the outline, and the M8 and M9 straps as
                            ``VDD`` and ``VSS`` pins
``oduxc_port.lef``          the partition's abstract, as the top was built against it
``<level>_<corner>.lib``    each level's timing model at SS, TT and FF, each written in a
                            session with only its own corner loaded, with ``scan_en`` free
                            and with no driving cell on any input
``<level>.v``               netlists, with the partition as a cell of the top's netlist
``<level>.spef``            extracted parasitics; the kit's extraction rules have one
                            corner, so one file serves SS, TT and FF
``<level>.<mode>.sdc``      each level's constraints in func and shift mode, resolved on
                            the final database, so that each port budget names the register
                            pin whose clock arrival is nearest the mean; they apply to the
                            netlist and SPEF views, not to the Liberty views
``views.txt``               the commit that built the views, and each file's size and
                            SHA-256
=========================== ===============================================================

Here ``<level>`` is ``oduxc`` or ``oduxc_port``, and ``<corner>`` is ``ss``,
``tt`` or ``ff``.

The views stage fails when a view is missing, when a Liberty file's corner
conditions or clock-to-output delays do not fall from SS to FF, when an
abstract obstructs other layers or has its supply pins on other layers than
those above, when the partition's abstract or Liberty differs from the abstract stage's,
when an SDC is not of its mode, when the merged GDS holds a partition cell
that differs from the partition's own GDS, when a netlist does not link over
the Liberty views, or when its SPEF or SDC names an object that the netlist
does not have. It has
not yet run on final databases of the slice, only on small test databases.

Outline and pins
----------------

The die is 396.576 um wide and 1,387.260 um tall. The partitions span its
width in two stacks of four around the SRAM band, with a channel of at most
10 um between blocks and at each edge. Every ingress pin stands on the west
edge beside its own partition and every egress pin on the east edge, so you
place each framer and egress processor at the height of its port. The figures
of this section come from the top's floorplan on the taps' kit-cell OR (make
floorplan-top), read from its database.

======================================== ===== ===== ======================================
Pins                                     Edge  Layer Position
======================================== ===== ===== ======================================
``core_clk``                             south M5    x = 198.3 um, the centre of the edge
``ring_*``, ``scan_*``, ``rst_core_n``   south M5    from x = 9.9 um to 221.2 um
``rx<p>_*``, ``rst_rx<p>_n``             west  M4    beside partition p, as below
``tx<p>_*``                              east  M4    beside partition p, as below
``rst_ring_n``                           west  M4    beside the band, y = 829.1 um
======================================== ===== ===== ======================================

==================== ======================= ====================
Port p               Pins between y (um)     Partition copy
==================== ======================= ====================
0                    1,250.17 and 1,327.55   R0
1                    1,112.99 and 1,190.94   MX
2                    975.80 and 1,053.28     R0
3                    838.62 and 916.57       MX
4                    470.65 and 548.60       R0
5                    334.04 and 411.42       MX
6                    196.38 and 274.24       R0
7                    59.68 and 137.15        MX
==================== ======================= ====================

The band between them holds bank pairs 4 to 7 (y = 558.38 to 642.38 um), the
two map pages (651.79 to 735.79 um) and bank pairs 0 to 3 (745.20 to
829.20 um).

Clocks
------

=============== ============ ===================== ==========================================================
Clock           Frequency    Entry                 What the slice expects
=============== ============ ===================== ==========================================================
``core_clk``    1.0625 GHz   south edge centre     the switch PLL's clock, whose jitter must fit the 28.24 ps
                (941.18 ps)                        of setup and 8 ps of hold uncertainty that the constraints
                                                   allow
``rx<p>_clk``   500 MHz      west edge, beside     the framer's clock of port p, asynchronous to every other
                             partition p           clock, within 60 ps of setup uncertainty
``ring_clk``    125 MHz      south edge            the register ring's clock, asynchronous, within 240 ps of
                                                   setup uncertainty
=============== ============ ===================== ==========================================================

Every clock must run while its reset is asserted, because only the
synchronizer flops have an asynchronous reset and every other register takes
its reset on a clock edge. The constraints define each clock with a 50% duty
cycle.

Inside the slice, ``core_clk`` runs up an inverter trunk from its pin to 19
gated taps (one for each partition, each bank pair, each map page and the
band logic) and a tree below each tap. Each ``rx<p>_clk`` meets one buffer at
the top and a tree in its partition's ingress half, and ``ring_clk`` is
balanced to the partitions' ring pins. The latest measured ``core_clk``
insertion, under Status below, is well above its 595 ps target, so time the
interfaces with the Liberty views, whose arcs start at the clock pins.

Port budgets
------------

Every budget counts from the mean arrival of its clock at the slice's own
registers (the chip's convention for balanced clocks), not from the clock
pin. An output budget of 470 ps therefore means that the ``tx`` registers
launch at ``core_clk``'s mean arrival at them and leave you the rest of the
cycle after 470 ps. The Liberty views already include the insertion delay
between the pin and those registers.

=================================== ========= ============== ================ ======================================
Ports                               Direction Clock          Budget (ps)      Note
=================================== ========= ============== ================ ======================================
``rx<p>_*`` but ``rx<p>_clk``       in        ``rx<p>_clk``  900 max, 0 min   the slice's input delay
``tx<p>_*``                         out       ``core_clk``   470 max, 0 min   the slice's output delay
``ring_in_*``                       in        ``ring_clk``   4,000 max, 0 min
``ring_out_*``                      out       ``ring_clk``   4,000 max, 0 min
``scan_in[n]``, ``scan_out[n]``     in, out   the chain's    4,000 max, 0 min in func mode only the hold check
                                              clock          in shift         counts
``rst_*``                           in        none           940 max          the release reaches its synchronizers
                                                                              within 940 ps, and ``rst_ring_n`` and
                                                                              ``rst_rx<p>_n`` reach the partitions'
                                                                              pins within 600 ps
=================================== ========= ============== ================ ======================================

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output
with a 5 fF load, so drive each input at least that strongly and load each
output no more.

Power
-----

The slice has one supply, ``VDD`` with its return ``VSS``, at 0.63 V at SS,
0.70 V at TT and 0.77 V at FF. Its grid runs VSS and VDD strap pairs on M8 and
M9 every 21.6 um, each strap 1.6 um wide with 0.4 um between them, and you
feed it through bumps of 16 um on the M9 straps. The bumps stand over every
other pair, 43.2 um apart, in 24 rows 50 um apart, and the rails alternate
along each row and from row to row. That gives 96 bumps on each rail. The
slice's own sign-off takes these bumps as its supply sources
(``scripts/bump_sources.py`` writes them into ``signoff/oduxc.toml``).

==================== ======================================================================
Bump                 Centre (um), for pair k = 0 to 7 and row r = 0 to 23
==================== ======================================================================
row                  y = 60 + 50 r
VDD                  x = 8.864 + 43.2 k, where k + r is even
VSS                  x = 6.864 + 43.2 k, where k + r is odd
==================== ======================================================================

The static drop is limited to 3% of the supply on each rail. Because the
drops of the two levels add, that share is split into 2% for the top's grid
and 1% for each partition's own grid.

================================ ============== ===================== =====================================
Figure                           Limit          Measured              Run
================================ ============== ===================== =====================================
Static drop, top, VDD and VSS    2%             1.62% and 1.76%       ``runs/sixth-full-pass.rst``, the
                                                                      flow's drop check on the placed top
                                                                      with the revised grid (estimate; the
                                                                      fourth pass's final top gave 13.1% and
                                                                      12.3% with the old grid)
Static drop, partition           1%             0.33% and 0.28%       ``runs/fifth-full-pass.rst``
Power, top sign-off (TT)                        240.2 mW              ``runs/fourth-full-pass.rst``
Power, one partition (TT)                       40.2 mW               ``runs/fifth-full-pass.rst``
================================ ============== ===================== =====================================

Both power figures come from the sign-off command's power check on the
bench's sustained workload. The records do not split the top's figure into
its own cells, the SRAMs and the partitions, so do not add the two rows
until that split is known. The top's power check adds 6 mW for each SRAM,
the specification's figure.

Layers
------

=========== =======================================================================
Layers      Use
=========== =======================================================================
M1 to M5    the partitions' routing and the top's; the partitions' supply pins are
            their M5 straps
M6, M7      the top's routing over the partitions and the band, including the
            ``core_clk`` trunk at double width and spacing
M8, M9      the slice's supply straps only, shown as ``VDD`` and ``VSS`` pins
=========== =======================================================================

No layer is left to you inside the outline. The abstract obstructs M1 to M7
across the whole outline. It leaves the gaps between the M8 and M9 straps
open, but those layers carry power only, so keep your signals off them over
the slice.

Scan
----

The slice has 155 scan chains, each on one clock domain, so no chain needs a
lockup latch. The synchronizer flops are left out, since no ASAP7 scan flop
has an asynchronous reset. Partition p owns chains 19p to 19p+18, and the top
owns chains 152 to 154.

================== ============ ===================
``scan_in[n]``     Level        Clock
================== ============ ===================
19p to 19p+15      partition p  ``core_clk``
19p+16             partition p  ``ring_clk``
19p+17, 19p+18     partition p  ``rx<p>_clk``
152, 153           top          ``core_clk``
154                top          ``ring_clk``
================== ============ ===================

A partition's core_clk chains hold up to 2,963 flops each, so loading one
takes about 30 us at 100 MHz. To shift, hold ``scan_en`` at 1 and run every
clock at 100 MHz. ``scan_en``
opens every clock gate of the slice through the gate's test enable, so every
register of a chain takes every edge. ``scripts/scan_shift.sh`` shifted a
pattern through all 155 chains of the fourth pass's final netlists
(Verilator, two seeds) and through the partition's 19 (Icarus)
(``runs/fourth-full-pass.rst``).

Resets
------

Each clock domain has its own asynchronous, low-active reset, and the
domains need no order among themselves. Hold each reset low with its clock
running, then release it. The bench holds all of them low together for
four ``ring_clk`` cycles (32 ns) and releases them together, and it also
asserts each one alone in mid-traffic.

================= ============================================ =============================================
Reset             Logic leaves reset at                        While it is low
================= ============================================ =============================================
``rst_core_n``    the fourth ``core_clk`` edge after it rises; every port is off, every clock gate is open,
                  ring nodes take commands from the third      and ring commands are refused
                  ``ring_clk`` edge after that
``rst_ring_n``    the second ``ring_clk`` edge after it rises  ring words are dropped at every node, and an
                                                               access in progress is lost
``rst_rx<p>_n``   the second ``rx<p>_clk`` edge after it rises port p's ingress words are dropped, and its
                                                               FIFO empties
================= ============================================ =============================================

The map SRAMs keep no defined content through power-up, so after the first
reset load a map and swap it in, as below, before you switch any port on
through ``PORT_ENABLE``.

Changing connections
--------------------

A connection change is written to the standby pages over the ring and then
applied by one arm command, at period boundaries, so that no byte of any
channel is lost, repeated or mixed. The ring word and register addresses
are given in the interface specification.

1. Write the ingress calendar entries that change, ``RX_CAL_STANDBY`` at
   address ``0x0000 + s`` of each ingress partition (nodes 0 to 7).
2. Write the egress calendar entries that change, ``TX_CAL_STANDBY`` at
   ``0x0200 + s`` of each egress partition.
3. Write the map entries that change, ``MAP_STANDBY`` at the top node
   (node 8), the four words of each slot in the order 0, 1, 2, 3.
4. Write ``ARM`` (node 8, address ``0x0001``, any value).
5. Once the ``ARM`` response has returned, read ``STATUS`` (node 8, address
   ``0x0002``) until bit 0, ``ARMED``, reads 0. Bit 1 then shows the new
   active map page.

A swap exchanges the two pages, so after it the standby page holds the
entries that were active before it, not a copy of the new ones. Before the
next change, write every entry whose wanted value differs from the standby
page, which you can read back. The arm takes effect 64 ``core_clk`` cycles
after the top node carries it out, the ingress calendars swap at the second
period boundary after that, and the map and the egress calendars swap one
period later. ``ARMED`` therefore clears at most about
64 + 512 + 256 + 5 = 837 ``core_clk`` cycles (788 ns) after the top node
carries out the ``ARM``. From the moment the arm takes effect until ``ARMED``
clears, every write to a standby page is refused. A further ``ARM`` is refused
from the accepted one until ``ARMED`` clears.

A ``STATUS`` read carried out before the arm takes effect reads ``ARMED`` 0
with the old page, as if the change had finished, so step 5 waits for the
``ARM`` response. At the rated ``ring_clk`` that wait is longer than the 64
``core_clk`` cycles (60.2 ns). Between the top node's acknowledge and its
next command, the response leaves through partitions 3 to 0 and the next read
comes in through partitions 7 to 4. With the node's own synchronizer and
response cycles, that takes at least 12 ``ring_clk`` cycles (96 ns). Each ring
access takes at most 16 ``ring_clk`` cycles (128 ns) on an otherwise idle
ring.

Status
------

The latest figures against their targets. None is signed off.

======================================= ========== =============================== ===============================
Figure                                  Target     Measured                        Run
======================================= ========== =============================== ===============================
``core_clk`` insertion, flat            595 ps     1,286.7 ps SS, 978.8 ps FF      ``runs/fourth-full-pass.rst``
Insertion inside a partition            215 ps of  400.3 ps SS, 235.1 ps FF        ``runs/sixth-full-pass.rst``
                                        the budget
Skew across the hierarchy               100 ps     554.0 ps SS (global route       ``runs/sixth-full-pass.rst``
                                                   estimate)
Tap arrivals, spread                    20 ps      35.4 ps SS (global route        ``runs/sixth-full-pass.rst``
                                                   estimate)
Tap enables, func mode                  met        setup +70.3 ps SS, hold         ``runs/sixth-full-pass.rst``
                                                   +298.5 ps SS (estimate)
Skew inside a partition                 80 ps      139.3 ps SS, 77.8 ps FF         ``runs/sixth-full-pass.rst``
Setup at SS, top, sign-off              met        -444.2 ps                       ``runs/fourth-full-pass.rst``
Hold at FF, top, sign-off               met        -52.6 ps                        ``runs/fourth-full-pass.rst``
Setup at SS, partition, sign-off        met        -105.1 ps                       ``runs/sixth-full-pass.rst``
Hold at FF, partition, sign-off         met        -7.2 ps                         ``runs/sixth-full-pass.rst``
Throughput a port                       127.5 Gb/s 127.5 Gb/s                      bench ``workload``
======================================= ========== =============================== ===============================

The project's clock reports give tap arrivals and enable slack in shift
mode as well, with the test enable's case value lifted for the arrivals
(``runs/sixth-full-pass.rst``).

Figures on the SRAM's typical model
-----------------------------------

``fakeram_256x128`` has only a typical Liberty view, which every corner
reads with a 10% derate on its delays. These figures rest on it and are
estimates:

- setup and hold at SS and FF of every path into or out of an SRAM, among
  them the map read (stage 1), the bank addresses (stage 2) and the bank
  read (stage 3) of the read pipeline,
- insertion and skew across the hierarchy, which include the SRAM clock
  pins,
- the top's power and static drop, which count each SRAM at the
  specification's 6 mW, and
- the top's Liberty views at SS, TT and FF, which were written with that
  one view loaded for the SRAMs at every corner.

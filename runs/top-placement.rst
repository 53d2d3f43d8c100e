Top placement with the select ahead of map_q
============================================

The second top run took the RTL with the map select moved into stage 1 and
the partition with three-word residues, again on the partition's power grid
abstract (no wires inside the partition). A third run on the placed
partition's abstract was started and is recorded below as far as it got.

From build/oduxc/reports/place_timing.rpt of the second run::

    Design area 315394 um^2 75% utilization.
    worst slack max -1172.22
    worst slack min 23.15
    tns max -747327.19

============================================= ========== ===================================================
Path                                          Slack (ps) Cause
============================================= ========== ===================================================
``u_map.read_page_q`` to each pair's          -1172      stage 1 now holds the SRAM's clock-to-output
``read_slot`` register                                   (240 ps with the typical-view derate), the A/B
                                                         select, the first-port and conflict logic and the
                                                         select, then the wire from row M to the pair
                                                         channels; the synthesized cells drive up to ten
                                                         loads each
``rst_rx1_n``, ``rst_rx7_n`` to their         -1074      read as the unbuffered load behind the reset pins
partitions                                               in a timing view taken before placement; not yet
                                                         checked on the placed view
``rst_ring_n`` to ``u_port0``, ``u_port1``    -730       1,200 um from the south edge, 940 ps bound
``rst_core_n`` to the tap synchronizers       -637       the raw reset fans out to 19 taps over the die
============================================= ========== ===================================================

The move of the select into stage 1 traded a 406 ps miss in stage 2 for a
larger one in stage 1: behind the SRAM's output there is no room for the
whole select. The next try splits it. Stage 1 ends on a one-hot select for
each pair (first port and port match, 64 bits, beside the map pages), and
stage 2 is an AND-OR of eight slots placed in each pair's channel. That keeps
about four logic levels on each side of ``map_q``.

The third run, on the placed partition's abstract and with the scan ports
out of functional setup timing, started its setup repair at -2,677 ps on the
same stage 1 paths::

    [INFO RSZ-0094] Found 2791 endpoints with setup violations.
           0* | ... | -2676.566 |  -481658.5 | ... | gen_pair\[7\].u_pair.read_slot\[5\]$_DFF_P_/D

The scan inputs had shown -2,239 ps into the partitions' scan pins before the
functional setup of scan ports was left to shift mode, where scan_en is 1
and the clocks run at 100 MHz.

Also found on this abstract, for the next pass: the partition drives
``wr_data[15:9]`` (spare header bits) and ``tx_chan[5:4]`` (channel numbers
above 15) with constants, so 56 bank write registers and 16 top outputs are
unconstrained endpoints at the top, and the partition's timing view has no
arcs on its asynchronous reset pins.

The top is not placed within the 5% target. The picture (oduxc_place.png) is
of the second run: the partitions in two stacks of four, the three band rows
of SRAMs, and the band logic either side of the pair and page channels.

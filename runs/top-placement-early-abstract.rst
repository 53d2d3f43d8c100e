Top placement on an early partition abstract
============================================

The first run of the top level through placement took the partition's
abstract from its power grid stage (``PORT_ABSTRACT_FROM=pdn``), so the
partition's timing arcs hold no wires and its outline is that of the two-word
residue netlist (313.20 x 99.36 um). It exercised the top's floorplan, grid,
stitching and placement scripts for the first time through make.

Figures from build/oduxc/reports/place_timing.rpt::

    Design area 282747 um^2 74% utilization.
    worst slack max -1426.04
    worst slack min 22.13
    tns max -136430.77

The worst paths, read one by one:

============================================ ========= =====================================================
Path                                         Slack     Cause
============================================ ========= =====================================================
``scan_in[145]`` to ``bank_data[930]/SI``    -1426 ps  one unbuffered 147 fF net from the south edge to
                                                       the band (1,472 ps of wire, 4.4 ns slew)
``u_map.entry_port_q`` to bank ``addr_in``   -406 ps   stage 2 carries the first-port and conflict logic
                                                       and then about 500 ps of wire from row M to the
                                                       pair channels of rows N and S
``select_q`` to ``scan_out[145]``            -390 ps   as the first row, at the chain's far end
``rst_ring_n`` to ``u_port0``, ``u_port1``   -197 ps   1,150 um from the south edge against the 940 ps
                                                       bound, on placement's wire estimate
``rst_core_n`` to the tap synchronizers      -12 ps    the same bound, to the partition taps
============================================ ========= =====================================================

The scan enable reached every SE pin with a slew of 13 us: with the
functional case analysis holding ``scan_en`` at 0, the resizer buffered
neither it nor the scan inputs. The place stage now runs its slew repair
without that case analysis and reads the constraints again afterwards.

Stage 2 is the one real design fault. The first-port, conflict and select
logic moves ahead of ``map_q``, into stage 1, which had about 490 ps to spare
in synthesis, so that ``map_q`` holds each pair's read address and stage 2 is
the wire from it to the bank pins in the pair channel. The two reset paths are
left for routing on M6 and M7, which placement's wire estimate does not model,
and are the first paths to read after the first routed run.

Repair added 61,805 buffers to the top's own 18,557 cells (93,277 cells in
all with 12.2% LVT), mostly on the sixteen 128-bit buses between the band and
the partitions.

Partition placement with three-word residues
============================================

``oduxc_port`` at 16 channels with three-word residues (111,351 cells after
synthesis, 19 scan chains) ran the place stage in 46.0 minutes on 8 threads:
timing-driven global placement at a target density of 0.66 with one reweight
at 30% overflow, stitching, slew repair, legalization without padding, and
setup repair at the slow corner with RVT and LVT.

What the tools said::

    [INFO RSZ-0038] Inserted 58578 buffers in 15576 nets.
        final |    +26.1% |       0 |   58578 |         15576 |         0
    [INFO RSZ-0094] Found 5306 endpoints with setup violations.
           0* | ... |  -293.006 |   -12011.5 | ... | u_segmenter.s5_lanes\[52\]$_DFFE_PP_/D
        final | ... |    -8.634 |    -4228.0 | ... | wr_data[98]

From build/oduxc_port/reports/place_timing.rpt::

    Design area 25240 um^2 73% utilization.
    worst slack max -7.97
    worst slack min 4.83
    tns max -34.27

The first run with three-word residues stopped in legalization
(``[ERROR DPL-0036] Detailed placement failed``, 47 cells), because slew
repair had added a quarter of the area and the one-site padding no longer
fitted; legalization now runs without padding.

=========================== ============= ============= ======================================
Figure                      Two-word run  This run      Note
=========================== ============= ============= ======================================
cells after placement       142,102       169,714       58,578 of them slew buffers
cell area                   not saved     25,240 um2    73% of the core
WNS at SS (ps)              +5.2          -8.0          limit of this stage about -47
TNS at SS (ps)              0             -34.3
worst hold at FF (ps)       not saved     +4.8          ideal clocks
LVT share                   not saved     33.0%         no SLVT
=========================== ============= ============= ======================================

The worst setup paths are the ``wr_`` outputs against their 600 ps budget
(-8.0 ps on ``wr_data[98]``, -4.7 ps on ``wr_slot[5]``) and the egress ring
writes from the rotation register (-1.5 ps). Placement timing is within the
5% of the period that this stage aims at.

Not closed, and read in the report:

- The scan enable has no buffer tree: 36,549 SE pins see a slew of 340 us,
  and the asynchronous ring reset reaches its synchronizers with 1,050 ps of
  slew. Repair leaves the nets behind the buffers that the place stage puts
  on these inputs untouched, with or without the functional case analysis.
  These nets need a buffer tree of their own before clock tree synthesis.
- The picture (oduxc_port_place.png: segmenter blue, reassembly red, ingress
  calendar dark green, egress calendar light green, FIFO orange, ingress
  buffer light orange, sigma-delta purple) shows the ingress calendar placed
  in the east half, away from the segmenter that reads it, which stretches
  the calendar lookup across the partition.

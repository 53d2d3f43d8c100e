First synthesis and the channel count
=====================================

The partition was synthesized at full size with 32 and then 16 channels, on
the flow's own Yosys script (RVT, SS corner, ABC delay target 750 ps, clock
gates inferred from register enables). The top was synthesized once with the
partition and the SRAMs as black boxes.

================= ============ =========== ========== ========== ============
Level             Channels     Cells       Flops      Gates      Cell area
================= ============ =========== ========== ========== ============
``oduxc_port``    32           165,871     50,009     3,113      25,597 um2
``oduxc_port``    16           99,467      30,378     2,088      15,535 um2
``oduxc``         (own logic)  18,557      4,001      25         2,568 um2
================= ============ =========== ========== ========== ============

The top's figure leaves out its eight partitions and 18 SRAMs and sits near
the 17,000 cells planned for it. The partition does not. Its flip-flop
storage alone is 30,378 bits at 16 channels, against the 24,000 cells of the
requirements and the 48,000 of the partition's limits, because every residue,
egress ring and calendar is built from flip-flops. Of the 99,467 cells, 9,923
are buffers from ABC. Most of the rest are the per-channel read multiplexers of
the residues and egress rings (AO21, OA21 and OA211 cells) and the calendar
read ports.

``CHANNELS`` is set to 16, the accepted value nearest the planned size, and
the planned size is not met: the synthesized partition holds about 89,500
cells less buffers, above the 72,000 that the size check allows (1.5 times
48,000). No function was cut to get nearer. The item stands in
signoff/pending with these figures.

After the scan swap the partition's cell area is 17,742 um2. At the 58%
starting utilization, and with the outline held to 1 wide by 3.5 high, the
floorplan gives a partition core of 311.47 x 98.28 um (die 313.20 x 99.36 um).

Clock-gated share of core_clk flops, from the synthesis report: 87.6% at both
channel counts (target 80%).

Second full pass
================

The second pass takes both levels again from synthesis, with the ring node's
pending flag registered (CH-5), the calendar lookup fix that it called for
(CH-7), and a new order of the scan chains. Timing is at SS on placement
parasitics unless a section says otherwise.

Partition placement: chain links across the partition
------------------------------------------------------

The first pass placed the partition at 58% and left it at 82% after its
tree, with 58,578 slew repair buffers. Tracing each repeater back to its
driver on that database showed that 15,540 of the 15,574 repaired nets were
driven by a scan flop with two loads, its functional load and the next flop
of its chain. Those nets spanned 106 to 249 um (10th to 90th percentile,
median 162 um), against at most 97 um for scan flop nets without repeaters.

The cause was in the stitch script. Global placement leaves every flop at
its own height, so the serpentine over exact row heights sorted each
clock domain's flops by y alone, and consecutive flops of a chain lay
anywhere across the 327 um width. The serpentine now runs over bands of
eight rows (2.16 um).

A first attempt that let repair size the scan flops up (SDFHx2 to SDFHx4)
was stopped after 22 minutes in slew repair: every resize of a scan flop
re-estimated the unbuffered scan enable net of 36,548 pins. It is not in
the flow.

================================= ============== ==============
build/oduxc_port/reports          first pass     second pass
================================= ============== ==============
slew repair buffers               58,578         140
cells after placement             169,714        111,323
area after placement (um2)        25,240         20,047
utilization after placement       73%            58%
WNS (ps)                          -8.0           -8.2
TNS (ps)                          -34            -135
================================= ============== ==============

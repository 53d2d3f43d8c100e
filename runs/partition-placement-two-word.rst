Partition placement, first full-size run
========================================

The first placement of ``oduxc_port`` at 16 channels, with two-word residues
(99,467 cells after synthesis), ran the whole place stage: timing-driven global
placement at a target density of 0.66, repair of slew and capacitance,
legalization, and setup repair at the slow corner with RVT and LVT.

What the tools said::

    [INFO RSZ-0034] Found 12926 slew violations.
    [INFO RSZ-0036] Found 1539 capacitance violations.
    [INFO RSZ-0038] Inserted 46879 buffers in 12926 nets.
        final |    +23.6% |       0 |   46879 |         12926 |         0
    [INFO RSZ-0094] Found 2536 endpoints with setup violations.
           0* | ... |  -173.891 |    -7696.7 |  ... | cal_old\[2\]$_DFFE_PP_/D
        final | ... |     5.199 |    -4200.0 |  ... | u_segmenter.s5_lanes\[131\]$_DFFE_PP_/D
    Error: place.tcl, 78 93916 checks failed, listed in build/oduxc_port/reports/checks.rpt

Setup at the slow corner closed after repair (WNS from -173.9 ps to +5.2 ps),
but the stage stopped at its supply check and wrote no database: the 46,879
buffers that repair_design had added were on no supply net
(``supply: wire10777/VDD is not on a POWER net``, 93,916 such lines). The
stage now runs ``global_connect`` after repair, writes the database and its
reports, and checks last, so a failed check still leaves a database to read.

The repair added 23.6% of cell area, almost all of it in buffers on nets
with slew violations. Those are the select and data nets of the per-channel
read multiplexers, which fan out to every lane of the residue and ring
stores, and they are the first thing to read in the next run's reports.

This run came before the bench found the head-of-line loss and the residues
grew to three words, so its netlist is superseded.

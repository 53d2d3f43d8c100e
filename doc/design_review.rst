Design review
=============

The plan's review findings (DR) and the findings of the closure runs (CH)
are listed below. Each has the case that failed, its severity, the fix in the
specification or the flow, and the bench run or flow run that covers it.
Bench runs are named by their ``+test=`` argument.

Plan review
-----------

======= ================================================== ======== ============================================================ ==========================================
ID      Failing case                                       Severity Fix                                                          Covered by
======= ================================================== ======== ============================================================ ==========================================
DR-1    After reset every port is off and every gate       high     A node's ring-pending signal is synchronized at its tap       ``dr1_gates``; the four-state reset
        closed, so a ring write to partition 5 or the               ahead of the gate and opens it. Every gate is open during     simulation, run with every port off
        port enables is never acknowledged, and gated               core reset, for the reset pipeline's depth after it, and in
        flops miss the synchronous reset.                           scan shift. Port enables reset to off.
DR-2    Port 4 goes off with ``tx4_valid`` high. The       high     Switching off is a sequence: ``cal_on`` drops with the gate  ``dr2_port_off``
        output repeats its last word, the FIFO                      open, ``tx_valid`` and cell writes stop, rx words are
        overflows, and stale words come back at port on.            dropped and counted, the port's state clears, and the gate
                                                                    closes one period later. Port on starts at a boundary.
DR-3    A pair with its own slot count flips pages at      high     The pair keeps no count. Every access carries its period      ``dr3_pair_parity``; the bank pair's
        slot 100 after port 3 is off for 1,124 cycles,              parity, and a valid-page flag marks words from a page not     assertion that a bank never takes a
        and a frozen ``bank_q`` reads as valid.                     written throughout with the port on.                          read and a write in one cycle
DR-4    After a swap from A to B, page B's gate opens      high     Each map page has its own tap. A standby page opens from the ``dr4_map_swap``, on RTL and on the
        one edge late, so slots 0 and 1 read a stopped              arm, two periods ahead of its first access, and for a         netlists (gate-level simulation)
        macro.                                                      pending ring access.
DR-5    The plan's storage at 32 channels is about         high     The first synthesis at 32 and 16 channels sets ``CHANNELS``   first synthesis record in runs/; the CI
        34,000 bits, far above a 24,000-cell partition.             and the partition size, and the floorplan and trunk budget    floorplan check of utilization and
                                                                    are derived again from it.                                    aspect
DR-6    Pair pin channels of 25 um and 388 horizontal      high     Pin channels of 10 um, rows of four pairs, map pages and      CI floorplan check of channel widths;
        tracks for at least 640 crossbar wires.                     crossbar in the middle row, and M6 and M7 for the top over    global route of the top, overflow by
                                                                    the macros.                                                   layer
DR-7    SRAM clock pins on a separate, early tree lead     medium   Every subtree below a gate is built to the partition tree's   the project's flat clock report at SS
        partition flops by about 150 ps.                            latency within 30 ps, with the SRAM clock pins on their       and FF, every core_clk sink with SRAM
                                                                    tap's register tree.                                          pins
DR-8    ODUflex channel 4 grows from 10 to 11 slots and    medium   Two-page calendars. One arm swaps the ingress calendars at    ``dr8_resize``
        takes another channel's cell or loses about                 boundary j, and the map and egress calendars at j+1.
        13 bytes a period.
DR-9    A stream valid on every rx cycle brings 128 Gb/s   low      The client ceiling (111.6 Gb/s) and an rx duty of at most     ``dr9_ceiling``; ``workload``
        into a port that carries at most 111.6.                     87% are stated, and ``port_gbps`` counts valid words.         prints ``FIGURE port_gbps``
DR-10   The tx output seemed to miss its 470 ps budget     none     No fault: port budgets count from the mean clock arrival at   signoff's sdc and slack checks on the
        by the insertion delay.                                     the port registers.                                           ``tx`` ports at SS
======= ================================================== ======== ============================================================ ==========================================

Second review
-------------

======= ================================================== ======== ============================================================ ==========================================
ID      Failing case                                       Severity Fix                                                          Covered by
======= ================================================== ======== ============================================================ ==========================================
SR-1    Port 3 is off while a change is armed, so its      high     Every gate is held open from the arm until the egress         ``changes``
        gate is closed at both swaps and it runs old                calendars have swapped. The band gate stays open while a
        calendars against the new map. With every port              change is armed, so the slot counter runs.
        off the swap never comes.
SR-2    A 46-byte residue cannot carry an ODU4 across      high     Three-word residues, an 8-word ingress buffer behind the      ``dr9_ceiling``; ``workload``
        the 16 empty slots, and Cm taken from its fill              FIFO, and ``Cm`` from the bytes accepted plus those waiting.
        cannot follow the rate.
SR-3    The arm reaches the top node three ring cycles     high     An arm takes effect 64 core cycles after the top node         ``changes``
        before an earlier write reaches partition 0, so             carries it out, which is longer than any earlier write
        that write is refused.                                      needs to reach its node and take effect.
SR-4    Enable registers on the trunk ahead of the gates   high     The enable registers and ring-pending synchronizers hang on   the project's tap and skew reports after
        sit 230 ps early, against the 100 ps skew limit.            an ungated branch at each tap, padded to the latency of the   clock tree synthesis; enable slack in
                                                                    gated subtrees and placed beside the gate. The enable path    both modes
                                                                    then has about 683 ps less OCV and the gate's setup.
======= ================================================== ======== ============================================================ ==========================================

Changes after the plan
----------------------

Changes to the plan that the first runs called for, in the same form as the
findings above.

======= ================================================== ======== ============================================================ ==========================================
ID      Failing case                                       Severity Fix                                                          Covered by
======= ================================================== ======== ============================================================ ==========================================
CH-1    With two-word residues and 16 channels a port,     high     Three-word residues, one word of margin in ``Cm``, and        ``workload``; ``dr9_ceiling``
        a channel's third word blocked the ingress                  ``14*S`` for a channel with no recent word, so an idle
        buffer for up to three of its slots while about             channel cannot stall the others at start-up.
        20 words of other channels arrived; seven of
        eight ports overflowed in steady state.
CH-2    On the first top placement, stage 2 (``map_q``     high     The first-port, conflict and select logic moves into stage    top placement timing in runs/; every
        through the first-port and conflict logic to the            1, on the map macro's output, so ``map_q`` holds each pair's  bench run
        bank pins of rows N and S) was 406 ps short.                read address. The read side keeps its five stages.
CH-3    With the whole select ahead of ``map_q`` (CH-2),   high     Stage 1 ends on a one-hot select of each pair's first egress  top placement timing in runs/; every
        stage 1 behind the map macro's output was 1,172             port. The slot AND-OR of each pair and the conflict check     bench run
        ps short.                                                   move to stage 2. The read side keeps its five stages.
CH-4    The partition ties ``wr_data[15:9]`` and           medium   The top drives those bits low itself and leaves the           the constraint checks of the top's flow
        ``tx_chan[5:4]``, and its timing view has no arc            partition's pins open.                                        (no unconstrained endpoint); every bench
        from a constant, so 56 bank write registers and                                                                           run
        16 top outputs were unconstrained at the top.
CH-5    The ring node's pending flag is an OR of three     medium   The flag is a ``ring_clk`` register. It rises on the edge    the top's crossings check; ``dr1_gates``,
        ``ring_clk`` registers and goes straight into the           that takes a command, together with the request toggle, and  ``dr4_map_swap`` and ``core_reset``
        taps' synchronizers, so a glitch on a change of             falls one ring cycle after the access ends. The core side
        state can drop it for one core cycle and close a            needs no extra hold, because it sits behind the same gate
        gate under a pending ring access.                           and reads a toggle that stays put until the gate opens.
CH-6    The partition's registers spread over 113 ps of    high     Open. The figure of 284 ps in the first pass was the gate    the project's clock report of the
        clock arrival at SS against 80 ps (469 to 581 ps),          enable check, which launches at full insertion into a gate's partition (runs/second-full-pass.rst)
        and 26 of its 2,104 gate enables miss setup by up           clock pin halfway up the tree, and the first pass's three
        to 14 ps. The tree builder balances its 2,104               trials were judged on it. The earliest branches (5% of the
        small gates coarsely against the ungated tree.              registers below 513 ps) are to be padded by script.
CH-7    With the registered flag, a calendar read of       high     A calendar looks up its active page only while the slot      ``dr1_gates`` (a read of partition 5's
        partition 5 with every port off was never                   moves, so a register read waits at most two cycles at any    active page with every port off, bounded
        answered. Behind the closed band gate the slot              slot and with any gate state.                                to 16 ring cycles)
        stands still, and at an odd slot the calendar
        looked up its active page on every cycle, so a
        read of that page never got a turn. Which slot
        the band stopped on depended on when its gate
        closed.
CH-8    The band's register trees ended 100 to 350 ps      high     The band's register trees are padded to the partition taps'  the top's tree stage log and
        before the partitions' registers (the partition             arrival plus the partition's mean register insertion (1,043  ``cts_timing.rpt`` (runs/third-full-pass.rst);
        taps' arrival plus the partition's insertion,               ps), and each tap's enable register is delayed by half its   flat timing once both levels are final
        about 1,043 ps at SS), so every band interface              spare slack (SR-4). Open: the band now reaches the enable
        path carried that skew: the ``wr_`` words missed            registers of partitions 0 to 3 and 6 to 7 late by 42 to 350
        setup by 316 ps in the second pass.                         ps, through enable logic that placement leaves in the band,
                                                                    and the insertion itself is over its 595 ps limit.
CH-9    The partition's register clock arrivals spread     high     ``flow/balance_gates.tcl`` takes out the 6,060 buffers under the project's clock report of the
        over 359 ps at SS on its routed wires (insertion            the 2,020 gates with at most 16 registers, sizes the gates   partition on its tree stage and final
        844 ps): two clock nets in one crowded 25 um                with more than four up to ICGx2, and pads every early gate   databases;
        square carried about 150 ps of wire each, and the           at its clock pin (1,671 buffers): skew 74.4 ps on the tree   ``scripts/clock_pin_slew_whatif.tcl`` and
        square held 5,355 of the 11,990 routing                     stage's estimate, 224.3 ps on the routed clock, and 6,574    ``scripts/clock_leaf_spread.py``
        violations.                                                 clock pins over the 60 ps slew limit at TT, where a          (runs/fourth-full-pass.rst)
                                                                    collapsed gate drives registers spread over 20 um or more.
                                                                    Fifth pass: a gate keeps its tree when its registers span
                                                                    more than 20 um, and leaf clusters hold 16 registers within
                                                                    24 um (1,130 gates collapsed, 890 kept). Open: the padding
                                                                    is to be sized on the routed clock.
CH-10   The nets driven by the global route stage's hold   high     Incremental global routing starts ahead of the hold repair,  ``scripts/check_routed.tcl``, run by the
        buffers had no wires after detailed routing: 5,523          and the route stage fails on a net without wires. Closed in  route stage; the lvs checks of both
        in the partition and 14,382 at the top, found as            the fourth pass: no open net at either level.                sign-off runs (runs/fourth-full-pass.rst)
        opens by sign-off LVS.
CH-11   The band's SRAM clock pins arrive about 170 ps     high     Each SRAM clock pin gets a chain of pad buffers of its own   the top's tree stage log and final timing
        before the padded map registers (886 against 1,055          at its leaf buffer, padded to the band register target in    report; flat timing
        ps at SS), and the map-to-bank address paths miss           the same two rounds as the band's gates                      (runs/fourth-full-pass.rst)
        setup by up to 226 ps (DR-7).                               (``flow/oduxc/pad_registers.tcl``). On the fourth pass's
                                                                    routed top the latest clock pins are the bank pairs' write
                                                                    registers and SRAMs (hierarchy skew 611.7 ps at SS). Open
                                                                    with CH-8.
CH-12   From the third random start of gate-level          medium   The first reset arms the check, through a register that only the partition's sign-off gatesim check on
        simulation, every run stopped at 1 ns on the bank           the check reads (commit 307e16d). No design change: a read   a copy with the change (24 of 24 items)
        pair's check that no bank is read and written in            and a write before reset leave nothing that the reset does   (runs/fourth-full-pass.rst)
        one cycle: the check read power-up register values          not clear.
        before the core reset reached the pair.
CH-13   The top's hold repair delays each rx data input by high     Open. A trial gave the partition the rx inputs' hold budget  the top's route report and final DEF;
        up to about 120 ps on its way to the partition pin          (counted from its rx_clk pin): its tree stage put 5,097 hold sign-off routing and lvs checks;
        and places the buffers in the 9.5 um west channel:          buffers into the 25 um strip at its west edge, and global    the partition's global route stage
        22,523 hold buffers and 2,128 port buffers there,           routing ended with 34,131 overflow there, so it was taken    (runs/fourth-full-pass.rst,
        and about 17,000 of the top's 26,881 routing                back. The delay needed is the partition's rx insertion; the  runs/fifth-full-pass.rst)
        violations.                                                 next step is a shorter rx tree to the input registers.
CH-14   The top's static drop is 13.1% on VDD and 12.3% on high     Fifth pass: M8 and M9 pairs every 21.6 um (43.2 before) and  the top's sign-off ir check
        VSS against 2%, at 240 mW fed from the evenly               bump rows 50 um apart (100 before). Open until the top's ir  (runs/fourth-full-pass.rst,
        spread bumps: the band, with the crossbar, the              check runs on a final database with them.                    runs/fifth-full-pass.rst)
        read pipeline and the SRAMs, drops 58 to 92 mV,
        the partitions 1 to 24 mV.
CH-15   The top's stages up to global routing hold the     medium   The views stage moves the partition instances onto the       the top's sign-off macros check (every
        partition's early abstract, whose obstructions end          routed partition's abstract before detailed routing          item passes in the fourth pass's run)
        0.49 um below the routed partition's, so the top's          (``flow/oduxc/port_views.tcl``).                             (runs/fourth-full-pass.rst)
        router could use a strip along each partition's
        edge that the partition's own wires occupy, and
        sign-off's macros check failed.
CH-16   Found by reasoning while answering the mutant      medium   None needed: the partition's node asks for its gate for the  the bench's ``ring_reset`` run at both
        survivors: a calendar read that a ring reset drops          whole of the reset, so the late acknowledge of a dropped     levels (17 offsets; every answer right,
        while it waits for its page may still be                    read arrives while the reset still holds the handshake       no dropped read answered; the check
        acknowledged later, and an acknowledge in the               cleared, and is ignored.                                     fails when the next read expects the
        first cycle of the next request would complete                                                                           dropped value)
        that request with the old data.
CH-17   Three channels of a port on slots 0 to 79, 80 to   high     An ingress store of 64 words with a list for each channel    ``dr9_ceiling`` (placement loads A and B:
        159 and 160 to 239 at 30% of their slots lose               replaces the single-head buffer. A word goes to its          contiguous blocks, random slots, words in
        words: RX_OVERFLOW reads 674 after 12,000 cycles.           channel's residue whenever that residue has room, so no word random order; no loss and ``RX_OVERFLOW``
        The head word of a full residue held every other            waits behind another channel's. Sizing in the specification  unchanged), which fails on the RTL before
        channel's words while their slots went by empty.            (``scripts/ingress_backlog.py``).                            the store with 97 to 755 words
CH-18   After the documented power-up a ring node carries  high     Ring nodes drop every ring word while their ring reset       ``dr1_gates`` (power-up with six reads on
        out a word left in the ring at power-up, and the            lasts, so the register chain empties within the reset. The   the ring and a read in the first cycle
        four-state simulation shows ``ring_out_valid``              interface and guide say so.                                  after it; an unsolicited answer fails);
        unknown after reset.                                                                                                     the four-state reset simulation with the
                                                                                                                                 documented power-up
CH-19   Review of the store: unequal blocks with words in  high     The store holds 64 words. The interface states the condition ``dr9_ceiling`` placement loads; the
        runs of four need 58 words, and a calendar change           under which no word is lost, and gives a rise of a channel's unequal-block and calendar-change cases
        that reverses four 60-slot blocks needs 61 to 64,           rate by more than 1,024 bytes a period and the words that a  ran in the review's own model only, not in
        against 56 in a 48-word store and FIFO. A rate              removed channel leaves as limits.                            the bench
        that steps up at a boundary, or a channel whose
        last slot is removed, can fill the store.
CH-20   A core reset in mid-traffic changes ``tx<p>_cm``,  medium   The egress word register loads only outside a clear.         ``core_reset`` (resets aimed at a word's
        ``tx<p>_cn`` and ``tx<p>_sof`` two or three cycles                                                                       completion); the monitor checks the tx
        after the fall, with ``tx<p>_valid`` low.                                                                                fields while valid is low in every run
CH-21   A reset reaches another domain's logic through     high     Each domain takes another's reset only as data through its   the sign-off crossings check, whose reset
        asynchronous resets: ``rst_rx<p>_n`` on the FIFO's          own synchronizer. The FIFO's write side stops, clears its    entries name only their own domain's
        core_clk synchronizers, ``rst_core_n`` on the               pointer two edges later and restarts once the read side's    synchronizers (80 unlisted crossings on
        ingress side's core-reset synchronizer and                  cleared pointer has arrived. The ring side clears its        the RTL before the mend, none after)
        ``rst_ring_n`` on the ring node's core_clk                  request toggle two ring cycles into a ring reset.
        synchronizers, so a reset across an edge can split
        a counter, a pointer or a request.
CH-22   Review: a core reset shorter than an rx_clk cycle  medium   The core side holds the reset that it sends to the ingress   ``core_reset`` (a 1.5 ns core reset in
        passes the ingress side unseen, and the FIFO's              side until the FIFO's write side has stopped. The interface  mid-traffic, then traffic on every port)
        read side waits for ever for a write-side stop.             asks every reset to be held four ring_clk cycles.
CH-23   Review: a ring reset that clears the request       medium   The core side holds the ring reset's drop for two core       none in simulation, since a zero-delay
        toggle at its last edge lets the core side see the          cycles after it sees the reset end.                          bench can't order two synchronizers; the
        toggle change after the reset ends, and the top                                                                          reasoning in the specification
        node repeats its last access.
CH-24   The sign-off clocks check on the third closure's   high     On the routed database, the change stage puts delay buffers  the sign-off clocks check on the final
        final partition: the earliest rx port register              at the rx branch's root while each brings the port register  partition
        arrives 124.4 ps before the rx_clk mean at SS,              farthest from the mean, at the worst corner, nearer to it    (runs/tenth-pass-third-closure.rst,
        against 100 ps. The mean counts all 2,457 rx_clk            (``flow/rx_branch.tcl``). Open until the clocks check runs   runs/tenth-pass-fifth-closure.rst)
        registers, and the tree stage aims the rx branch            on a final partition with it.
        45 ps below a median taken before its last
        padding round.
======= ================================================== ======== ============================================================ ==========================================

Closure findings
----------------

The findings of the closure issue, read from the fifth pass, and the run of
the sixth pass that covers each (runs/sixth-full-pass.rst).

====== ======================================== ================================================ ==========================================
ID     Finding                                  State after the sixth pass                       Covered by
====== ======================================== ================================================ ==========================================
CL-1   Partition tree: gates that collapse,     Every local gate is a leaf, copied once a        the project's clock report of the
       keep or pad their own trees (skew 413    cluster and sized for its load; skew 116.3 ps    partition on its tree stage and final
       ps at SS, CH-9)                          at SS and 65.7 ps at FF on the tree stage's      databases
                                                estimate. Open: skew above 80 ps and insertion
                                                above its 215 ps share
CL-2   Trunk: 636 ps from the south pin to a    Stage-by-stage report; clock routed and          ``scripts/trunk_stages.tcl`` on the
       partition pin                            estimated on M6/M7; 471.4 ps on the estimate at  top's tree stage database
                                                single width. Open: no routed trunk yet
CL-3   Hierarchy: top registers and SRAM pins   SRAM clock pins on buffers of their own at the   the top's tree stage log; the project's
       late, reset registers early              root net, within about 20 ps of the register     clock report of the top on its global
                                                target. Open: hierarchy skew and insertion       route database
CL-4   rx input hold at the top (CH-13)         Short rx branch in the partition and delay       hold buffer count by place on the top's
                                                cells at the top: 6,576 hold buffers in the      tree stage and global route databases
                                                west channel against 22,523 to 30,017. Open:
                                                the bound of a few hundred
CL-5   Power grid (CH-14)                       Derivation in the specification. Open: not       the top's sign-off ir check
                                                measured on a placed or routed top this pass
CL-6   Capped routes, hot spots, change stage   The partition routes to convergence (one M2      the partition's route log and sign-off
       not in the chain                         short left); the change stage's repair passes    routing and lvs checks; the change
                                                but its detailed route fails, so the final       stage's log
                                                stage starts from the routed database
CL-7   Top setup on the 128-bit buses           Not addressed in this pass                       none yet
CL-8   Scan enable and reset slew               Trees on the scan enable and resets in both      the sign-off electrical check of the
                                                levels' tree stages, repaired with the scan      partition
                                                enable's case value lifted
CL-9   Mutant survivor, unobservable mutants,   Survivor killed; reasons for the five left in    the sign-off mutants and coverage checks;
       ring read with the port off, coverage    doc/verification.rst; ``dr1_gates`` reads with   ``dr1_gates``
       in CI                                    ports off, 14 ring cycles against 16; coverage
                                                in CI
CL-10  Records                                  runs/signoff.csv from the partition's full run   the partition's sign-off run with
                                                with ``--record``                                ``--record``
====== ======================================== ================================================ ==========================================

The seventh pass (runs/seventh-pass.rst) adds three runs. For CL-1, a
trial of the partition's tree stage with a gate threshold of four and its
mixed leaf buffers padded at their registers: core_clk skew 61.4 ps at SS
on the estimate, gated share 89.1%, not yet routed or in the chain. For
CL-6, a trial of the change stage that routes the block again inside its
guides: zero violations, but setup -147.0 ps and hold -8.3 ps after the new
route. For CL-4 to CL-7, the top's detailed route as the machine's
largest job, which had not ended at the pass's landing.

The eighth pass (runs/eighth-pass.rst) adds three runs. For CL-1, the
partition's final database with the new tree in the chain: core_clk skew
74.0 ps at SS and 52.1 ps at FF, gated share 89.1%, both met; rx_clk skew
105.5 ps at SS and 28 gate enables below zero by up to 7.6 ps stay open.
For CL-6, the change stage in the chain: setup from -104.4 to -59.9 ps, hold
met, slew pins at SS from 812 to 5; its route breaks the sign-off routing,
drc and lvs checks that the route stage's database passed in the sixth
pass, with the cause not yet found. For CL-4 (rx input hold at the top),
the top's global route on the new partition: 8,272 hold buffers in the
west channel, more than the sixth pass's 6,576, since the rx input branch
now stands at most 45 ps early.

The ninth pass (runs/ninth-pass.rst) adds two runs. For CL-6, the cause of
the change stage's routing, drc and lvs failures: its session extracted
the new route's parasitics before it wrote its database, and extraction
drops the router's patch wires. With the extraction in a session of its
own, the partition's sign-off run passes routing, drc and lvs in
substance. For CL-6 and CL-8, the swap stage to SLVT: setup met at
sign-off on the partition (worst +6.2 ps), hold met, 241 SLVT cells; two
slew pins at SS and one clock pin at TT stay open.

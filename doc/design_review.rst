.. ===========================================================================
.. design_review.rst
.. Review findings on the plan and what covers them
.. ===========================================================================

=====================================
Bulldog-VAR design review
=====================================

1 Findings
==========

The plan was read against the requirements in three passes (ordinary
operation, limits and errors, and budgets), and later in a second read of
the clocking and output rules. Each finding below was worked as a concrete
case, and the plan was changed where the case failed. The following table
gives each finding, its severity, the fix, and the test or run that covers
it. Bench runs are named by their plusargs.

=====  ======================================  ========  ==================================  ==================================
Row    Failing case                            Severity  Fix                                 Covered by
=====  ======================================  ========  ==================================  ==================================
DR-1   A core reset withdrew an offered        high      Reset rules per port. Only          Bench runs ``test=reset_core``,
       m_axis word, and a fab reset let                  rst_fab_n clears the m_axis         ``test=reset_fab`` and
       s_axis_tready fall three cycles late,             register. rst_core_n drops          ``test=reset_both``: AXI4-Stream
       so beats were taken during a reset.               s_axis_tready with it. A fab        rules on both ports, no transfer
                                                         reset alone does not stop the       in reset, a beat offered in the
                                                         core.                               first cycle after each reset.
DR-2   A one-sided pointer reset let a Gray    high      Either reset holds both sides,      ``test=reset_fab``,
       pointer jump across the crossing, so              then clears pointers,               ``test=reset_core``,
       a delivered word was offered again,               synchronizers and credits on both   ``test=reset_both``: resets of
       or the core gained three credits and              sides together (specification       40 ns swept across clock phases
       overflowed the FIFO.                              section 3.3).                       and FIFO fill levels, checking
                                                                                             that no word is duplicated and
                                                                                             only FIFO words are lost.
DR-3   A 4-beat packet shifted TLAST for the   medium    Malformed packets become marked     ``test=malformed``: short, long,
       rest of the stream, a report                      buffer entries issued with a        unknown and cut packets in a
       overflowed the FIFO or overtook                   credit. A marked detection counts   frame, m_axis_tready low for a
       stored detections, and a mid-frame                in the frame. Every applied         time, and a new N in mid-frame.
       N gave a wrong frame.                             configuration restarts the count.
DR-4   A core reset in mid-packet let a        medium    s_axis_tuser[0] marks headers.      ``test=reset_packet``: a core
       snapshot beat be parsed as a                      After a core reset the ingest       reset in each beat of a
       configuration header.                             discards beats until a marked one.  detection and of a configuration
                                                                                             packet, the source going on.
DR-5   The frame target for L other than 16    medium    The limit is floor(256 x 1024/L)    ``test=workload`` prints
       was looser than the requirement.                  + 300. It takes the rounding loss   ``FIGURE frame_cycles``, held by
                                                         from the fill, which the            the sign-off goal (22,114 against
                                                         requirement does not allow. At      22,145). ``tests/stated_rate``
                                                         L = 12 the rate (85.33 cycles a     gives up to 373.3 cycles against
                                                         detection, 86 built) and the fill   300 at the stated rate behind a
                                                         after the last snapshot at the      core reset and its configuration
                                                         stated rate are not met.            (commit ed4fec0), listed in
                                                                                             signoff/pending as
                                                                                             ``stated_rate``.
DR-6   The descriptor SRAM in the spine's      medium    D sits at the south end of the      The top's global route after its
       row left about 80 tracks for about                central column with 50 um gaps.     clock tree: no cell over capacity
       220 nets.                                                                             anywhere (run s4 of the top closure
                                                                                             record, and the congestion map of
                                                                                             the placed top).
DR-7   Gated tile port registers missed the    medium    Port registers of both levels       The ``clocks`` check passes in the
       300 ps port-skew bar.                             stay on the ungated clock with a    sign-off runs of both levels (tile
                                                         load-enable multiplexer.            178 ps of port skew, top 254 ps
                                                                                             against its macro bar of 500 ps,
                                                                                             release run of make signoff).
DR-8   The top's cell estimate was below a     medium    The top is carried at about         First synthesis counts per level
       lower bound, so one L could not fit               20,000 cells, and L is set from     and unit, in the run records.
       both levels.                                      the counted cells.
DR-9   A reset of one domain cleared the       high      Each reset's assertion reaches the  ``test=reset_core`` and
       other domain's FIFO pointers                      other domain through a              ``test=reset_both`` with resets
       asynchronously, so the m_axis                     synchronizer. m_axis loads and      in every cycle of a pointer
       register could capture a mix of two               feeder starts stop there, and only  transfer. Zero-delay simulation
       words, and the running feeder could               then are the pointers cleared       cannot show a setup-window
       sample a changing credit count.                   (specification section 3.3).        capture, so the structure is also
                                                                                             held by the sign-off crossings
                                                                                             check, which passes on the
                                                                                             placed top.
DR-10  After a core reset alone, the           medium    Result and report words carry a     ``test=reset_core``: the first
       receiver joined the cut frame to the              first-of-frame bit (bit 62).        word after each core reset has
       next one, since only TLAST marked                 A receiver drops an unfinished      bit 62 set, as the model gives.
       frame boundaries.                                 frame when it arrives.
=====  ======================================  ========  ==================================  ==================================

2 Feeder of release 1.1
=======================

The two-unit feeder of release 1.1 (specification, section 4.3) was
reviewed before its RTL, from the requirements and the changed
specification alone. Four cases were worked through it: the 256-detection
frame with its fill, a configuration packet between two detections, a core
reset in each feeder step, and a full output FIFO with the feeder waiting
for a credit. The frame came to 22,114 cycles against 22,145, and no turn
read a base-phase register before its write. The following table gives
the findings.

=====  ======================================  ========  ==================================  ==================================
Row    Failing case                            Severity  Fix                                 Covered by
=====  ======================================  ========  ==================================  ==================================
DR-11  The offset walk as written never        high      Section 4.3 gives the walk: offset  All twelve bench runs on RTL and
       stepped its increment, so sub-frame 7             cleared and increment set to D Kd   netlists, whose stored cases carry
       got 7 (D Kd + Ka0) instead of                     + Ka0 at step 12, then O(s + 1) =   random Ka0 and Kd (bit-exact
       7 D Kd + 49 Ka0.                                  O(s) + increment and increment      against the model).
                                                         + 2 Ka0 at each turn step.
DR-12  A detection could start while the       medium    Section 4.3 states that the feeder  ``test=random``: twelve
       configuration sequence still used the             runs one sequence at a time. No     configurations among detections;
       base-phase registers and the turn                 detection starts while a            ``test=malformed``: a new N in
       adder, and two configurations back                configuration is pending or         mid-frame.
       to back could overlap.                            running, and the parser holds a
                                                         configuration header until the
                                                         feeder is idle.
DR-13  The configuration text gave (L - 1)     medium    Section 4.3 gives the sequence as   ``test=random`` and
       B(s) for the normal step and did not              a table, with the multiple          ``test=full``: configurations with
       say where -64 B(s) and s Kf came                  register and the fixed multipliers  random Ka and Kf, bit-exact.
       from.                                             by s^2.
DR-14  At L = 18 and above the feeder's 57     low       Section 4.3 states the bound        ``test=workload`` at L = 12:
       steps no longer fit in a detection,               (L up to 17). The build has         ``FIGURE frame_cycles``, held by
       so the rate would drop.                           L = 12.                             the sign-off goal.
DR-15  The text did not say that D Kd starts   low       Section 4.3: D Kd starts from zero  ``test=random``: Doppler bins
       from zero in each detection.                      at step 2.                          change between detections.
DR-16  Section 7 gates the tiles' shadow       low       None. The tile is unchanged: its    The ``clocks`` check of the tile's
       registers while section 5.2 makes                 port registers are ungated and the  sign-off (port skew).
       every tile input a port register.                 gated shadow registers sit behind
                                                         them.
DR-17  The bench is held at release 1.0, so    medium    Closed by a test outside the        ``tests/feeder_reset`` in CI: a
       no stored case was written for the                frozen bench, which stays at        core reset in each cycle of the
       new feeder, and core resets do not                release 1.0 with its stored cases.  first detection's fill (its steps
       fall in every one of its 57 steps.                The test drives the top's ports     0 to 57 included), in steps 0 to
                                                         and reuses the stored reset_core    56 of later detections and in the
                                                         case.                               wait for the boundary, each
                                                                                             followed by a whole segment
                                                                                             checked bit-exact (201 passes), as
                                                                                             the run record Core resets in the
                                                                                             feeder steps gives.
DR-18  If the in-flight count fell a cycle     low       None. The in-flight count falls on  ``test=malformed`` with
       before the stored count rose, the                 the FIFO write, the same edge on    m_axis_tready low, and the
       feeder would see a spurious credit.               which the write pointer, and so     reset runs (DR-2).
                                                         the stored count, rises.
DR-19  The outline paragraph did not name      low       Named release 1.0, and the freed    Release 1.1 run record.
       the run of its 44.1% or the source of             cells marked as an estimate.
       its freed cells.
=====  ======================================  ========  ==================================  ==================================

3 Tie flag of release 1.2
=========================

The specification as changed for the tie flag of release 1.2 (sections
2.5, 4.5, 4.6, 9 and 10, and sections 3.1 and 3.2 of the Bulldog-VAR
interface) was reviewed against the requirements alone. Each finding was
worked as a concrete case at L = 12, where a detection takes 86 cycles and
its last cycle holds h = 1,020 to 1,023 in lanes 0 to 3. The flag rule gave
the right flag in every case worked, among them ties within a cycle and
across cycles, an equal pair below the maximum, all magnitudes 0, resets
and back-to-back detections, so the findings concern the ECO and the rules
that verification needs.

The review took the bit-60 storage of the FIFO as removed in release 1.1,
as section 4.6 then said. That storage exists, because the top was
synthesized with its module hierarchy kept, so R12-1 is worked on the flag
flops and R12-2 counts five added flops. The rows marked to be run with the
release 1.2 run were run in it: the release runs of commits 13c4e6e and
f0b3b36 passed its rebuild check of release 1.1 and gave SIGNOFF PASS for the tile and
the ECO top, with the frozen, equivalence, crossings, timing, bench and
gatesim checks passing (Release 1.2 run, section Verdicts). Where the table names run e5,
the ECO run signed off on its own ahead of the release run (run record
Tie-flag ECO: runs e1 to e5), that run already covers the row. The
following table gives the findings.

======  ======================================  ========  ==================================  ==================================
Row     Failing case                            Severity  Fix                                 Covered by
======  ======================================  ========  ==================================  ==================================
R12-1   Step 4 gave an added flop the gated     high      Each added flop takes the clock     The sign-off ``equiv`` check of
        branch of the registers it stood                  net that the patched netlist gives  the ECO top (clocks and registers
        beside. An R5 flag flop among the R4              it, a flag flop its stage's gate,   against the patched RTL's netlist)
        registers would run on the R4 gate,               and joins the nearest leaf buffer   and the bench on the ECO netlist
        which does not pulse when R5 takes                of that net with fewer than 8       (``gatesim``). Run e5 of the ECO
        cycle 85 before an idle gap, so a tie             sinks (section 10.3). Bit 60 of     passed both (equiv 6 of 6, gatesim
        of h = 1,020 and 1,021 at the maximum             FIFO word w exists in release 1.1   24 of 24). To be run with the
        would give T = 0.                                 on the gate of word w, like bits    release 1.2 run.
                                                          59:0, and keeps it.
R12-2   Section 10.5 left the added flops, the  medium    Section 10.3 lists the registers.   The ECO plan's report of added and
        synthesis delta and the bound as                  Five flag flops are added. The      changed registers, and the
        placeholders, so no run could be                  bit-60 flops of the FIFO words and  cells_added target of the ECO
        judged against a bound.                           of the m_axis register exist in     sign-off. Run e5: 5 added and 4
                                                          release 1.1, whose top was          changed registers, 124 cells added
                                                          synthesized with its hierarchy      against the bound of 278. To be
                                                          kept, so the four storage bits are  run with the release 1.2 run.
                                                          changed, not added.
R12-3   The transfer copies each flag's cone    medium    Section 10.5 starts the bound from  The cells_added target of the ECO
        back to registers, so it duplicates               the cells that the ECO plan         sign-off, with the plan's counts
        comparators and winner multiplexers               copies, and section 10.3 defines    filled in. Run e5: 124 cells added
        that synthesis shares with the                    added and changed registers.        against the bound of 278 derived
        existing argmax (estimated at about                                                   from its plan. To be run with the
        300 cells). The synthesis delta does                                                  release 1.2 run.
        not count them.
R12-4   The bound doubled the synthesis delta   medium    Section 10.5 derives each term      As R12-3.
        and added a fixed 50 cells, although              from a count. It allows 5 flops,
        hold cells scale with the pins                    no scan multiplexer, at most 2
        connected and buffers and diodes with             delay cells on each of 19 pins,
        the nets. It left open whether removed            and one buffer and one diode per
        cells are netted off.                             connected net. Removed cells are
                                                          not netted off.
R12-5   The ECO sign-off had the limits and a   medium    Section 10.4 gives the targets.     The ECO sign-off configuration.
        frozen table but no targets of its                Placed cells are at most 22,500     Run e5 gave SIGNOFF PASS with
        own, so it could pass at any cell                 and power at most 126.19 mW (the    21,920 placed cells, 125.22 mW and
        count or power.                                   goals of release 1.1), cells added  124 cells added. To be run with
                                                          at most the bound, and every        the release 1.2 run.
                                                          locked limit holds.
R12-6   The frozen items were held against the  medium    The release 1.2 target rebuilds     The rebuild check of the release
        database that make rebuilds, so a                 the top of release 1.1, compares    1.2 target. The rebuild of release
        rebuild that differed from the                    the SHA-256 of its final netlist    1.1 from which run e5 started gave
        handed-off top would pass every frozen            and merged GDS with those recorded  the hand-off's GDS SHA-256 at both
        item while the layout moved.                      at hand-off, and stops on a         levels. To be run with the release
                                                          difference. The frozen check then   1.2 run.
                                                          compares the ECO top with that
                                                          rebuild (section 10.1).
R12-7   Repair upsizes cells and legalization   medium    Release 1.1 cells are fixed and     The frozen check of the ECO top
        moves their neighbours, and the frozen            dont_touch during repair, which     against the rebuilt top. Run e5: 0
        placement rule did not say whether                only adds buffers and delay cells.  changes on ports, pins, pin order,
        such a release 1.1 cell passes.                   Only the dead gates of replaced     outline, placement and clock tree,
                                                          cones are removed. The frozen       the five flag flops as the only
                                                          exception list names them and the   listed exceptions, and no cell
                                                          added flops as clock sinks, with    removed, resized or moved. To be
                                                          the reason.                         run with the release 1.2 run.
R12-8   The ECO steps gave no reset for the     medium    The flag flops take the reset that  The ``equiv`` check of the ECO top
        added flops. Had the m_axis bit-60                the patched netlist gives them,     (resets), and the bench runs
        flop been put on the core reset, a                the core reset after its            ``test=reset_core``,
        core reset would clear bit 60 of an               synchronizer and test_mode          ``test=reset_fab`` and
        offered word while m_axis_tvalid stays            multiplexer. The storage bits have  ``test=reset_both`` on RTL and ECO
        high.                                             no reset, like the rest of their    netlist. Run e5: equiv 6 of 6,
                                                          words, and m_axis_tdata[60] keeps   bench 16 of 16 and gatesim 24 of
                                                          its fab reset of release 1.1.       24. To be run with the release 1.2
                                                                                              run.
R12-9   The text did not say that R6 updates    medium    Section 4.5 states that the gated   The bench, whose workload has idle
        only on valid candidates, nor at which            clock of R6 is enabled by the       gaps, and
        edge the word is taken. An R6 that                valid marker that travels with R1   ``tests/reduction_latency`` on the
        compared the held cycle-85 candidate              to R5, and that the word is         patched copy. Run e5: bench 16 of
        once more in an idle gap would flag a             written at the edge after the last  16 and gatesim 24 of 24. To be run
        unique maximum at h = 1,023.                      candidate's update.                 with the release 1.2 run.
R12-10  The specification did not say how the   medium    Section 4.6 states that crossings   The sign-off ``crossings`` and
        FIFO data crossing is constrained, so             are constrained by clock (the       timing checks of the ECO top. Run
        the bit-60 path into the m_axis                   faster period without clock         e5 passed both (setup +0.319 ns,
        register could seem to need a new                 latency, no hold check) and that    hold +0.053 ns). To be run with
        exception under frozen constraints.               the crossing rule of the FIFO       the release 1.2 run.
                                                          words covers bit 60 as bits 59:0,
                                                          so the constraints are unchanged.
R12-11  Nothing said that the bench compares    medium    Section 10.2 states that the bench  The bench on the patched RTL and
        bit 60 or which tie cases are stored,             compares all 64 bits of every word  on the ECO netlist, and the mutant
        so a random case set could leave alive            with the patched model's expected   runs on the patched RTL. Run e5:
        an R6 that ignores an equal candidate.            words. The directed tie cases are   bench 16 of 16 and gatesim 24 of
                                                          listed in the table of the copy's   24, with all 64 bits compared, and
                                                          Bench cases, whose files the        28 of 30 and 17 of 20 mutants
                                                          patched model writes.               caught in the sign-off draws.
                                                                                              Directed flag mutants: 16 of 18
                                                                                              caught, 2 shown to change no
                                                                                              output. To be run with the release
                                                                                              1.2 run.
R12-12  Read literally, "the leaves have flag   low       Section 4.5 says that lanes and     A directed tie case with two lanes
        0" gave each group flag 0 in the group            padding leaves have flag 0, and     of one group at the maximum
        tree, so a tie of lanes 0 and 1 of                that a group enters the group tree  (R12-11). The directed flag
        cycle 7 (h = 84 and 85) at the maximum            with its own flag.                  mutants catch each bit of
        gave T = 0.                                                                           ``group_tie`` stuck at 0, bit 1
                                                                                              only with the ties of groups 1 and
                                                                                              2 added after run e5. To be run
                                                                                              with the release 1.2 run.
R12-13  Section 9 named e12fd6d as the freeze   low       Section 9 names release 1.1,        Wording only, with no test.
        point, the rule for bit 60 of a report            commit 923056b. The report word's
        word was given twice, and the                     bit 60 is given once, in its table
        interface let a tie of h = 5 and 6                in the interface. Interface
        (one fold) read as an unresolved fold.            section 3.1 says that the reported
                                                          hypothesis is not unique and
                                                          qualifies the unresolved fold.
======  ======================================  ========  ==================================  ==================================

4 Spare cells of release 1.3
============================

The release 1.3 changes to the specification (sections 10 and 11, with
the spare check of section 7) were reviewed by a fresh reading against the
requirements, working the listed cases: a spare flop used as a reduction
or lane register, a fix in the fab domain, at a snapshot pin register, in
every lane and with a reset, a long new wire under the antenna rule, the
spares' clock power, and a change that alters the function. The review
read the kit's Liberty and LEF and the platform's settings, and ran no
tool. The specification and the flow were changed as the table gives. The
clock gate of R13-1 widens a group to 16 cells and 58.56 um, so the top's
grid became 8 x 12 with up to 40 groups (32 after R13-16). No trial
change was made in release 1.3, so the rows that ask for one are marked
as not run. Where a row names the release run, it is the release 1.3 run
(Release 1.3 run), which signed off both levels and ran the spare check,
the spare clock record and the gap report at both levels. The following
table gives the findings.

======  ======================================  ========  ==================================  ==================================
Row     Failing case                            Severity  Fix                                 Covered by
======  ======================================  ========  ==================================  ==================================
R13-1   A spare flop used as a reduction or     high      Each group holds an                 The spare check of each level in
        lane register sat on the ungated                  sg13g2_slgcp_1 in front of its      the release 1.3 run. Release 1.4
        root, while its neighbours sit behind             flop, with GATE tied high, SCE on   used the top's clk_fab flop on its
        stage or lane gates balanced only to              scan_en and GCLK open, its CLK on   own leaf with its gate idle
        about 300 ps. Hold at fast came to                a leaf of the built tree. A fix     (R14-4), so a gated use stays not
        about -0.13 ns, more than the group's             moves the flop's CLK to GCLK, the   run; the used flop's hold is in
        two buffers could repair, and the                 gate's CLK to the flop's leaf and   the sign-off slack check of the
        stage enable took the group's only                GATE to the stage's enable in       release 1.4 run (Release 1.4 run).
        mux2.                                             metal, so the flop then sees a
                                                          leaf plus one gate, as the gated
                                                          registers do (sections 11.1 and
                                                          11.5, and R13-15).
R13-2   Nothing gave clk_fab a spare flop.      medium    Each group takes the domain of the  The insertion log of the top in
        Groups near the m_axis register could             nearest chained flop, and a domain  the release run, and the spare
        take clk_core, and re-clocking one in             that none takes gets the group      check's group listing (clock and
        metal would load a full leaf buffer,              nearest the middle of its flops,    chain of each flop). The check
        change the clock tree and leave a                 stitched into its chain. The        lists the clocks but does not fail
        clk_fab flop on a core chain.                     insertion log names it (FLW-9307,   on a domain without a spare.
                                                          section 11.5).
R13-3   A group (then 50.40 um) was wider than  medium    No group stands in the gaps, which  The spare check's row listing of
        the 50 um gap beside D, so no group               hold one pin register a row with    the top in the release run, which
        stood in a gap. A fix at a snapshot               its buffer, hold cells and diode.   gives the distances and does not
        pin register spends 2 x 119 um, or                The south-row groups stand at the   fail on them, and
        0.41 ns at the weakest output, on a               gaps' north ends. Section 11.3      ``scripts/gap_usage.tcl`` for the
        2.393 ns path.                                    states the 0.41 ns as a limit that  gaps' routing. The limit itself is
                                                          the spare cells do not cover.       document only.
R13-4   Every fix that uses a spare changes     high      Section 11.6: the RTL and test      The sign-off equiv and rtl checks
        the function, yet section 11.6 gave no            changes are patches in eco/         at both levels in the release 1.3
        RTL patch or resynthesis, so equiv and            applied to a copy, whose            run, for the unused spares, and
        rtl would compare with the unchanged              synthesized netlist is              the equiv and rtl checks of
        design and fail on the first fix.                 files.synth. Its own configuration  bulldog_var_eco2 in the release
                                                          includes the locked limits, the     1.4 run, against the patched RTL's
                                                          [frozen] table with start, and its  netlist.
                                                          own goals.
R13-5   A tile change alters the tile GDS that  medium    Section 11.6: a tile change also    Not run: release 1.3 made no trial
        the top merges and the tile's views.              reruns the top's sign-off and the   change, and the change of release
        The top's [frozen] check does not see             flat timing with the new tile GDS   1.4 touches the top only.
        them, and the top's DRC, LVS and flat             and views.
        timing were not rerun.
R13-6   The smallest spare input allowed about  medium    Section 11.6: a new wire joins its  The strict antenna check of the
        213 um of minimum-width wire before               driver on its highest layer near    changed top and the list of every
        the driver joins, less than a detour              the spare, or is repeated through   gate on a changed net, before and
        at the top's reach. No diode may be               a spare buffer. The stage runs      after, in the release 1.4 run
        added, and section 11.6 had no                    check_antennas and the strict       (runs/release_1_4.rst). No spare
        antenna step.                                     antenna check, never diode repair.  buffer was needed; the longest new
                                                          The clock gate's GATE (0.181 um2,   leg hangs on the xor2 and
                                                          about 180 um) is now the smallest   output172.
                                                          input.
R13-7   The weakest output is sg13g2_nand3_1    low       Section 11.3 restated with          Document only.
        falling (9.87 ps/fF, 1.708 ps/um), not            nand3_1: 110 um of reach, 0.394 ns
        a21oi_1, so 0.376 ns buys 110 um and              in the tile, about 0.61 ns at the
        the tile's 115.4 um costs 0.394 ns.               top's 179.2 um, or a spare buffer
                                                          in the connection.
R13-8   The spare check failed on every untied  medium    The check takes ``--used`` with     tests/spare_check/run.sh shows the
        spare input, so on every layout that              the names of the spares that a      check failing on damaged copies.
        carries a fix, and it never failed on             change uses and skips their ties.   The top's check with --used in the
        reach.                                            It lists the row distances and      release 1.4 run, and
                                                          does not fail on them (section 7).  tests/spare_check/used_tied.sh,
                                                                                              which fails on a copy with one
                                                                                              used input tied.
R13-9   RESET_B was to join "the synchronized   low       Section 11.5 names the domain's     The scan shift simulation of the
        reset net". On the synchronizer's                 reset net after the test_mode       changed top in the release 1.4
        output, whose second stage is a chain             multiplexer.                        run, with the parity flop on the
        flop, the spare would be cleared in                                                   m_axis register's reset after the
        mid-shift.                                                                            test_mode multiplexer, in its
                                                                                              chain.
R13-10  A lane fault needs its fix in all 12    medium    Section 11.6: a fault repeated in   Document only.
        lanes, each near a spare flop, against            all 12 lanes is outside the scope
        28 groups (2.3 a lane) placed with no             of a metal-only change, except for
        regard to lanes.                                  a few gates a lane.
R13-11  Section 11.1 gave only the leakage,     low       Section 11.1 gives the gate's CLK   The sign-off power of both levels
        while each spare flop clocked in every            pin power, 2.23 uW at slow and      in the release run, which includes
        cycle took 2.7 uW at slow and 3.5 uW              2.97 uW at typical, about 0.45 mW   the gates, flops and their tree
        at typical, 0.42 to 0.53 mW over 154              over 152 gates, and about as much   but does not list them apart.
        flops.                                            again for the flops and the tree.
                                                          The flop stays clocked (GATE tied
                                                          high), so that sign-off times it.
R13-12  "About ten groups" for a change the     low       Section 11 says that the spares     Document only.
        size of the release 1.2 ECO did not               serve a register and a few gates
        hold: its buffers and inverters need              near one place, and that a change
        at least 18 groups, its AOI and OAI               of that size needs added cells. It
        gates 8 and its 5 flops 5 around one              gives 123 cells in the plan and
        place. The text said 123 cells where              124 counted.
        sign-off counted 124.
R13-13  The 3% bound had no source, while the   low       Section 11 states the spare cells   Document only.
        requirements say that every cell                  as the one exception, with its
        serves the function.                              reason, and the 3% bound as the
                                                          project's own limit.
R13-14  The table of section 11.4 gave          low       Sections 11.4 and 11.6 corrected:   The spare check (resized or moved
        dont_touch on every spare cell from               no dont_touch on the gate and       gate or flop fails it). The change
        insertion, against its text. Step 4               flop, which hold repair must        stage's first run: not run, since
        wrote 6_1_fill.odb alone, while the               reach (RSZ-3009 in the first        no trial change was made in
        stock report also needs 6_1_fill.sdc.             tile run), 6_1_fill.sdc written     release 1.3.
        The [frozen] table had no start.                  with 6_1_fill.odb, and start
                                                          named.
R13-15  A spare flop clocked through its        high      The flop is a sink of the tree,     The tile's spare flops at 1.201 to
        group's gate (R13-1's first fix) came             its gate idle with GCLK open. The   1.321 ns against its registers'
        0.14 ns behind every register of the              gate's CLK joins a leaf whose       1.096 to 1.356 ns (placed tree,
        tile, so the tile view's clock tree               loads are all sinks, at most two    development run d8), the join
        path grew from 1.355 to 1.479 ns and              spares a net, within 200 um, and    report of each level (FLW-9318)
        the top balanced against it with 64               the stage stops on a slew,          and the sign-off clocks and power
        delay buffers (36 in release 1.2).                capacitance or fanout miss. Four    checks in the release run (view
        Four spare gates at the top joined an             top gates joined an upper branch    tree path 1.039 to 1.335 ns).
        upper branch up to 1,218 um away                  before (section 11.5).
        (245 ps of slew).
R13-16  A grid cell took a group by its share   medium    A grid cell takes a group only      The insertion log of each level
        of free rows, not by the logic near               with 16 chained flops within        (FLW-9308) in development run d9
        it, so 12 of the top's 40 groups                  100 um of its place at global       and the release run, and the spare
        stood in the SRAM channels out to                 placement (section 11.3): 27        check's listing of the logic
        their ends, and the gate of the group             groups in the tile, 32 at the top.  cells' distance to a spare of
        in the west channel found no leaf                                                     every kind.
        within 200 um (run d8).
R13-17  On the root the top's spare flops       high      The top's spare flops are held off  The spare clock record of the top
        became sinks of the ungated tree,                 the root and join leaves after the  (FLW-9314, FLW-9318, FLW-9322) in
        whose 213 registers stand away from               tree like the gates, and the top's  development run d9 and the release
        most groups, and the tree builder drew            clusters hold at most 7 sinks so    run, and the sign-off clocks,
        leaves of 176 to 250 fF and slews up              that each leaf has room (section    slack and power checks there.
        to 317 ps out to them (run d8).                   11.5).
======  ======================================  ========  ==================================  ==================================


5 Frame parity of release 1.4
=============================

The release 1.4 plan (section 12 of the specification, the change of the
m_axis side with the clk_fab spare group) was read against the
requirements, the interface, the specification's spare-cell section, the
output FIFO's RTL and the sign-off tool's notes before any layout run.
That reading gave rows R14-1 to R14-4. Rows R14-5 to R14-8 were found by
the first routing trials and the first sign-off run of the changed top
(development runs p0 and p1), and rows R14-9 to R14-11 by the
verification of the change. The release 1.4 run (Release 1.4 run)
signed off the changed top. The following table gives the findings.

======  ======================================  ========  ==================================  ==================================
Row     Failing case                            Severity  Fix                                 Covered by
======  ======================================  ========  ==================================  ==================================
R14-1   Rerouting a net that the change taps    high      Only the nets whose pins change     The list of every gate on a
        gives new metal to the gates already              are routed, each as a whole in the  changed net with its strict and
        on it, with no diode possible. The top            scratch session of section 11.6;    check_antennas ratios before and
        read 199.56 against 200 in the strict             every other net is held as fixed    after, and the strict antenna
        antenna check, and a rerouted net of              wiring. Taps are made on the        check of the changed top, in the
        the release 1.2 ECO rose to 201.9.                nearest net of a buffer tree that   release 1.4 run.
                                                          can take a load, so the new legs
                                                          stay short where a tree allows.
R14-2   A spare buffer standing at the spare    medium    A long connection's repeater is a   The same list and check in the
        input would hang a long leg on its                spare buffer near the source. No    release 1.4 run.
        0.213 um2 gate instead of the spare's.            group stands within 100 um of the
                                                          taps by the m_axis register, so
                                                          the change uses none, and the long
                                                          legs hang on the nor2, the xor2
                                                          and output172.
R14-3   The router moves unchanged wiring,      medium    Section 11.6: every other net is    The stage's comparison in the
        clock wires included, whether fixed or            special wiring in the scratch       release 1.4 run;
        dont_touch, and sign-off's clock_tree             session, and the stage compares     tests/wire_compare/run.sh fails on
        comparison sees only cells, places and            every unchanged net's wires and     a copy with one clock wire moved.
        sinks.                                            vias and every clock arrival at
                                                          three corners with release 1.3's,
                                                          and stops on a difference.
R14-4   Behind the group's clock gate the       medium    The flop keeps its leaf of the      Sign-off's clocks and slack checks
        parity flop, a port register, would               ungated tree and the load enters    of the changed top, and
        stand about 0.14 ns after its                     the data path (section 12); the     m_axis_tready's hold slack against
        neighbours, outside the 300 ps of the             gate stays idle.                    release 1.3's, in the release 1.4
        mean arrival and with no hold buffer                                                  run.
        to add.
R14-5   The group's mux2, which the plan took   medium    The nor2 of the inverted load and   The router's violation count (0)
        as the hold multiplexer, has its                  the inverted word bit gives the     and sign-off's drc and equiv
        output under an unchanged net's Metal2            toggle, and the xor2 applies it     checks in the release 1.4 run.
        wire; the first routing trial left two            (section 12).
        shorts there.
R14-6   The reset leaf nearest the flop         low       The reset tap is the nearest net    Sign-off's electrical check in the
        (net4754) had 8 loads, and a ninth                of the tree with fewer than 8       release 1.4 run.
        broke the fanout limit of 8 in the                loads (net4763).
        first sign-off trial (run p1).
R14-7   With every clock wire unchanged, new    medium    Passes that keep changed wires two  The stage's clock comparison at
        wires beside clock wires moved                    tracks off clock wires outside the  slow, typical and fast in the
        arrivals by up to 1.0 ps at slow by               pins' reach (section 11.6);         release 1.4 run.
        coupling (first trial).                           arrivals are held to within 1 ps,
                                                          the resolution of the figures.
R14-8   The spare check with --used only        medium    --used requires each named spare's  tests/spare_check/used_tied.sh and
        skipped the named cells' tie checks,              inputs off the ties and its output  tests/spare_check/run.sh in the
        so a used spare left tied passed.                 loaded.                             release 1.4 run.
R14-9   The parity flop stands 215.7 um from    low       None needed: the path from the      The parity path report and sign-
        the m_axis_tdata[61] pin, against 48.5            flop to the port keeps the 4.5 ns   off's slack check in the release
        um for the unused register, since no              output budget.                      1.4 run.
        cell may move.
R14-10  tests/feeder_reset compares exact       low       None: it tests release 1.3's RTL,   Not run on the patched copy
        words with the cases and fails on bit             which it still runs on in CI; it    (listed).
        61 when run on the patched copy.                  has no patch for the copy.
R14-11  The bench's reset runs compare bit 61   low       The bench keeps its own parity      tests/parity_mutants/run.sh: every
        of few words with the cases, since                from what it receives and checks    parity mutant is caught
        words lost to a reset make them                   every word against it.              (runs/parity_mutants.rst).
        unknown there.
======  ======================================  ========  ==================================  ==================================

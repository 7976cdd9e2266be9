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
       was looser than the requirement.                  + 300, and rounding loss comes      ``FIGURE frame_cycles``, held by
                                                         out of the fill.                    the sign-off goal.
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

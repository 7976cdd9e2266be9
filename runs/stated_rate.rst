.. ===========================================================================
.. stated_rate.rst
.. Frame offered at the stated detection rate
.. ===========================================================================

====================================
Frame offered at the stated rate
====================================

Test
====

The requirements give the rate as 1,024/L cycles a detection and ask that
a sustained 256-detection frame resolve at that rate with at most 300
cycles of fill after its last snapshot is stored. The bench's workload run
measures the frame only from its first beat, with the input offered back
to back, against floor(256 x 1024 / 12) + 300 = 22,145 cycles, which takes
the rounding loss of 86 against 85.33 cycles from the fill.

``tests/stated_rate/stated_rate_tb.sv`` drives the top ``bulldog_var`` of
the release 1.4 sources (the patched copy of ``scripts/eco_sources.sh``)
at its ports. Both resets are low from time 0, rst_fab_n is released at
61.3 ns and rst_core_n at 83.9 ns, clk_core runs at 7.519 ns and clk_fab
at 10.0 ns from a phase of 3.217 ns, and m_axis_tready stays high. The
workload case's configuration packet (N = 256) is sent, and after 100
cycles its 256 detection packets follow, each with its five beats back to
back. The header of detection k is offered at cycle floor(k x 1024 / 12)
after the first header, or at 86 k with ``+spacing=86``. Every word is
checked against the case, with bit 61 from the frame-parity rule, and the
fill is the time from the acceptance of detection 255's last beat to the
acceptance of its result, in clk_core periods.

Results
=======

``bash tests/stated_rate/run.sh`` on commit eaa90fc printed the following
(build 10.9 s, each run 0.3 s)::

    stated rate, limit 300: fail, fill over the limit (0.3 s)
        words: 256 received, 256 expected, 0 headers offered late
        fill after the last snapshot: 334.3 clk_core cycles (335)
        mean result interval: 86.00 clk_core cycles
        frame from the first header to the last result: 22098.3 clk_core cycles
    86-cycle spacing, limit 300: pass (must pass) (0.4 s)
        fill after the last snapshot: 164.3 clk_core cycles (165)
    86-cycle spacing, limit 150: fail, fill over the limit (must fail on the limit) (0.3 s)
    86-cycle spacing, expected word 255 changed: fail, word check (must fail on the word check) (0.3 s)
        mismatch: word 255: got 208012b8000d223f last 1, expected 208012b8000d223e last 1
    stated rate: FAIL

The following table gives the figures against the requirement.

==============================================  ===========  ============
Figure                                          Required     Measured
==============================================  ===========  ============
Cycles between results                          85.33        86.00
Last snapshot to last result, stated rate       300 at most  334.3
Last snapshot to last result, 86-cycle headers  none         164.3
==============================================  ===========  ============

Every word was right in every run. The same bench built on release 1.3's
sources gave 256 mismatches, all on bit 61, so the parity part of the word
check can fail too. One-off copies of the bench with other constants gave
the following fills (stated rate, then 86-cycle headers). A result is
taken only at a clk_fab edge, so the phase moves the figure by a fraction
of a cycle, and the first header's wait after the configuration moves it
until the wait reaches about 42 cycles. The test therefore waits 100.

===========================================  ============  ============
Copy                                         Stated rate   86 cycles
===========================================  ============  ============
committed (wait 100, clk_fab from 3.217 ns)  334.3         164.3
clk_fab from 1.000 ns                        334.0         164.0
clk_fab from 7.700 ns                        333.6         163.6
wait 42                                      333.8         163.8
wait 0                                       373.1         203.1
===========================================  ============  ============

Cause
=====

A detection holds the tiles for ceil(1024/12) = 86 cycles, and its last
cycle scores only hypotheses 1,020 to 1,023 in lanes 0 to 3. The next
detection starts only in the following cycle (specification, section
4.4), so results leave exactly 86 cycles apart. At the stated rate the
input gains 0.67 cycles a detection, and by detection 255 the backlog is
about 170 cycles, which adds to the 164-cycle latency of the last
detection.

Meeting the rate needs the lanes that a detection leaves idle in its last
cycle to score the next one. With 1,024 = 85 x 12 + 4, the split falls at
lane 4 or lane 8 and repeats every three detections, so the tile's
base-phase registers would load by groups of four lanes, and the argmax
and running best of the reduction would give two results in a boundary
cycle. That changes the tile and the top, and so needs a new layout of
both levels and sign-off again. It was not made. The rate and the fill
stand in ``signoff/pending`` as ``stated_rate``, and CI and ``make
signoff`` run the test as a listed miss.

Not run
=======

The test was not run on a netlist. The frame from the first beat is the
bench's figure of the release 1.4 run (22,114 cycles).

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
at 10.0 ns, and m_axis_tready stays high. The frame is the workload case:
its configuration packet (N = 256) and its 256 detection packets, each
with its five beats back to back. The header of detection k is offered at
cycle floor(k x 1024 / 12) after the first header, or at 86 k with
``+spacing=86``. Every word is checked against the case, with bit 61 from
the frame-parity rule, and the fill is the time from the acceptance of
detection 255's last beat to the acceptance of its result, in clk_core
periods.

``+shape`` sets how the frame starts. With ``reset``, the shape the
workload case has, the block idles for 200 cycles, rst_core_n is held low
for 40 ns, the configuration packet is offered from the first cycle after
the release and the first header right after its last beat. With
``configuration`` the core reset is left out, and with ``settled`` the
configuration follows the power-up release and the first header comes 100
cycles after its last beat. ``run.sh`` runs each shape at stated spacing
with clk_fab starting at eight phases from 0.600 to 9.350 ns. The check is
the ``reset`` shape: it fails if any phase is over 300 cycles, and its
worst fill is ``FIGURE stated_rate_fill``. The other two shapes give
figures only. The 86-cycle runs in the ``reset`` shape, one that must pass
within 300, one that must fail with a limit of 150 and one with a changed
expected word that must fail the word check, show that the verdict can go
either way.

Results
=======

``bash tests/stated_rate/run.sh`` on commit ed4fec0 printed the following
(build 8.7 s, each run 0.3 s, lines of single phases left out)::

    stated rate behind a core reset and its configuration, limit 300, 8 clk_fab phases:
        fill 372.1 to 373.3 clk_core cycles, fail, fill over the limit
    FIGURE stated_rate_fill 374
    FIGURE result_interval 86.00
    stated rate behind a configuration, limit 300, 8 clk_fab phases:
        fill 351.0 to 352.2 clk_core cycles, fail, fill over the limit
    stated rate, first header 100 cycles after the configuration, limit 300, 8 clk_fab phases:
        fill 333.1 to 334.3 clk_core cycles, fail, fill over the limit
    86-cycle spacing behind a core reset, limit 300: pass (must pass) (0.3 s)
        fill after the last snapshot: 203.0 clk_core cycles (203)
    86-cycle spacing behind a core reset, limit 150: fail, fill over the limit (must fail on the limit) (0.3 s)
    86-cycle spacing, expected word 255 changed: fail, word check (must fail on the word check) (0.3 s)
        mismatch: word 255: got 208012b8000d223f last 1, expected 208012b8000d223e last 1
    stated rate: FAIL

The following table gives the figures against the requirement.

=================================================  ===========  ==============
Figure                                             Required     Measured
=================================================  ===========  ==============
Cycles between results                             85.33        86.00
Fill at the stated rate, behind a core reset and   300 at most  372.1 to 373.3
its configuration
Fill at the stated rate, behind a configuration    300 at most  351.0 to 352.2
Fill at the stated rate, first header 100 cycles   300 at most  333.1 to 334.3
after the configuration
Fill at 86 k, behind a core reset and its          none         203.0
configuration (clk_fab from 3.217 ns)
=================================================  ===========  ==============

Every word was right in every run. A copy of the run script that passed
an unknown shape to the first sweep ended with "no verdict" (exit 2).

Earlier run
===========

The test first landed at commit eaa90fc with the ``settled`` shape alone
at one clk_fab phase (3.217 ns), and gave 334.3 cycles at the stated rate
and 164.3 with 86-cycle headers. The same bench built on release 1.3's
sources gave 256 mismatches, all on bit 61, so the parity part of the word
check can fail too. One-off copies of that bench with other constants gave
the following fills (stated rate, then 86-cycle headers). The first
header's wait after the configuration moves the fill until the wait
reaches about 42 cycles.

===========================================  ============  ============
Copy                                         Stated rate   86 cycles
===========================================  ============  ============
committed (wait 100, clk_fab from 3.217 ns)  334.3         164.3
clk_fab from 1.000 ns                        334.0         164.0
clk_fab from 7.700 ns                        333.6         163.6
wait 42                                      333.8         163.8
wait 0                                       373.1         203.1
===========================================  ============  ============

That figure held only for a frame that starts well after its
configuration, and the workload case starts right behind a core reset and
its configuration, so commit ed4fec0 made that shape the check.

Cause
=====

A detection holds the tiles for ceil(1024/12) = 86 cycles, and its last
cycle scores only hypotheses 1,020 to 1,023 in lanes 0 to 3. The next
detection starts only in the following cycle (specification, section
4.4), so results leave exactly 86 cycles apart. At the stated rate the
input gains 0.67 cycles a detection, and by detection 255 the backlog is
about 170 cycles, which adds to the 164-cycle latency of the last
detection.

A core reset leaves the reset configuration pending (``rtl/feeder.sv``),
and the feeder runs its L + 10 = 22-cycle sequence before that of the
configuration packet, which no detection may overtake (specification,
section 4.3). The frame's first detection therefore starts about 39
cycles later behind a core reset and its configuration than with the
100-cycle wait, and about 18 cycles later behind the configuration alone.
At 86 cycles a detection against 85.33 the tiles never win that back, so
it reaches the last result.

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

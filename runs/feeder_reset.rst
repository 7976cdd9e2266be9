.. ===========================================================================
.. feeder_reset.rst
.. Core resets in every step of the two-unit feeder
.. ===========================================================================

===============================
Core resets in the feeder steps
===============================

Test
====

The project bench is held at release 1.0, and its reset runs place core
resets by beats and results rather than by feeder steps, so they do not
reach every one of the 57 steps of the two-unit feeder (Bulldog-VAR design
review, row DR-17). The directed testbench
``tests/feeder_reset/feeder_reset_tb.sv`` drives the top ``bulldog_var``
at its ports with the stored reset_core case, whose ten segments each hold
a configuration packet and eight detections and whose expected words are
those of a fresh core. clk_core runs at 7.519 ns and
clk_fab at 10.0 ns from an unrelated phase, with m_axis_tready high.

Pass o (o = 0 to 200) begins with a 40 ns core reset and sends segment
o mod 10 back to back. A core reset is asserted 1 ns after the falling
clk_core edge o cycles after the segment's first beat was taken, and the
source stops there. Its length is 40 ns plus k/8 of a clk_core period
(k = o mod 8), so its release falls at eight phases of the clock. After
the release segment o + 1 mod 10 is sent in full. The words that arrive
must be the start of the cut segment's expected list, with at most four
of them after the reset (the m_axis word and three FIFO words of the
Bulldog-VAR Interface, section 6.1), followed by every expected word of
the next segment, TLAST included and bit-exact, and then nothing more.
s_axis_tready must be low whenever rst_core_n is.

The testbench places each reset by the specification's step table
(Bulldog-VAR specification, section 4.3), which counts the steps in
clk_core cycles from the SRAM read. Step 0 is the cycle in which the
descriptor SRAM's wrapper has its enable set with no write, and a tile
start is the start command on u_tile0's ctl_cmd port, so no feeder
register is read. The fill lasts from the first beat to the first tile
start. The sweep must put at least one reset before the first read, one
in each of steps 0 to 57 of the first detection, one in each of steps 0
to 56 of a later detection (read while the tiles score the one before)
and one while a later detection waits for the boundary, or the run fails.
A one-off copy of the testbench that also printed the feeder's own mode
and step agreed with this count at all 122 resets that fell in a
detection.

Results
=======

``tests/feeder_reset/run.sh`` builds the testbench with Verilator on the
clean RTL, runs it, runs it again with one expected word changed, and
builds and runs it on a copy of the RTL with a planted fault. Both bad
inputs must fail. It printed the following, pinned to three cores with
``taskset -c 8-10``::

    clean RTL: pass
        resets: 48 in the fill before the first read, 59 in the first detection's steps, 65 in later detections' steps, 29 waiting for the boundary, 0 elsewhere
        first detection, resets in steps 0 to 57: 1 1 1 ... 1 1 1
        later detections, resets in steps 0 to 56: 2 2 2 2 2 2 2 2 1 1 ... 1 1
        passes: 201, 0 failed; words checked after the resets: 1608
    clean RTL, one expected word changed: fail (must fail)
        mismatch: pass 1 (reset 1 cycles after the first beat, in the fill before the first read): segment 2 word 5 is 000c2aa81611b3c0 last 1, expected 000c2aa81611b3c1 last 1
        passes: 42, 5 failed; words checked after the resets: 336
        BENCH FAIL: 5 mismatches
    feeder mode kept through a core reset: fail (must fail)
        mismatch: pass 48 (reset 48 cycles after the first beat, in step 0 of the first detection): 1 words after the 0 of segment 8, expected the 8 of segment 9
        passes: 53, 5 failed; words checked after the resets: 389
        BENCH FAIL: 10 mismatches
    feeder reset: PASS

The first detection's 59 resets cover steps 0 to 58, and step 58 is the
cycle before the start command reaches the tile port. The bad inputs stop
after five failed passes. The planted fault (``mode_kept.patch``) drops
the feeder's mode from its reset, so the feeder resumes a cut detection
after the release. Run to the end (``+pass_limit=1000``), 151 of the 201
passes failed, which is exactly the 58 resets in the first detection's
steps 0 to 57, the 65 in later detections' steps and 28 of the 29 in the
wait for the boundary. The 50 passes that still passed are passes 0 to
47, with the reset before the first read (during the input or a
configuration sequence), and passes 106 and 192, with the feeder idle.
This count comes from a one-off copy of the testbench that printed every
mismatch.

The following table gives the times on three cores.

=============================  ==========  ====================================
Run                            Wall time   Work
=============================  ==========  ====================================
``run.sh``, before the sweep   42 s        two builds, three runs
with m_axis_tready low
Clean RTL, 201 passes          11 s        about 2 ms simulated
Planted fault, 201 passes      21 s        ``+pass_limit=1000``, once by hand
=============================  ==========  ====================================

The C++ is built without optimization, since the build takes longer than
the runs. The tools were Verilator 5.046, the kit's behavioural SRAM model
with FUNCTIONAL defined and ``tests/scan/sg13g2_slgcp_1.v`` for the clock
gate. The script runs in CI.

Resets with m_axis_tready low
=============================

With m_axis_tready high the FIFO never fills, so the feeder never waits
for a credit. A second sweep (``+tready_low``) holds m_axis_tready low, so
that the first result word waits in the m_axis register and the feeder
stops once the FIFO's four credits are taken. Each segment is first run
without a reset to find the cycle in which the feeder starts to wait.

Each pass then runs a segment with m_axis_tready low and places a core
reset o cycles from that wait, for o from -96 to +124, which is 221
resets. They
fall in the steps of the last detection before the wait, while it waits
for the boundary, in every cycle of the credit wait and past the result
write that fills the FIFO. The reset's length steps through eight phases
of clk_core as in the first sweep. m_axis_tready rises 0, 2, 4, 6 or 8
cycles after the release, or 640 cycles after it, late enough for the
next segment to fill the FIFO and wait itself. The word offered at the
reset must stay offered and unchanged until m_axis_tready rises, it must
be the only word of the cut segment to arrive, and every word of the next
segment must follow bit-exact. The feeder must not wait for a credit while
m_axis_tready is high. The sweep fails unless it places a reset in every
step of the last detection, in every cycle of the wait, at the boundary,
with the FIFO full and in the cycle of a result write, and every reset
must find a word offered.

All 221 resets pass on the RTL of release 1.1. The sweep found no fault,
so the ECO patch of release 1.2 carries no fix for it. ``run.sh`` now
runs this sweep on the clean RTL beside the first one, and two planted
faults must fail it. ``extra_credit.patch`` grants one credit more than
the FIFO holds, which only this sweep can find, and ``mode_kept.patch``
is the fault of the first sweep. Both fail it. With the added build and
runs, ``run.sh`` takes 86 s.

Not checked
===========

The project bench built on the planted fault also fails, in its four
runs with core resets in traffic (reset_core and reset_both), so the
fault shows that the sweep reaches every step but is not one that only
this test finds. No fault was found that the project bench misses and
this test catches. Every reset falls 1 ns after a falling edge, a fab
reset never overlaps it, and only the reset_core case is used. The first
sweep keeps m_axis_tready high throughout, and the second releases it at
six delays only. The configuration sequence is reached only as part of
the fill, and its 22 steps are not each required. The test runs on the
RTL of release 1.1 alone, with zero delays, and not on the patched copy of
release 1.2 or on either netlist. It is not part of the sign-off
configuration.

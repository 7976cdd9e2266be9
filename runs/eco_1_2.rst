.. ===========================================================================
.. eco_1_2.rst
.. Tie-flag ECO of release 1.2, runs e1 to e5
.. ===========================================================================

============================
Tie-flag ECO: runs e1 to e5
============================

ECO stage
=========

Release 1.2 adds the tie flag to the routed top of release 1.1 by an ECO
(Bulldog-VAR specification, section 10). The patched RTL, synthesized with
its hierarchy kept, has five added registers in ``u_reduction``
(``group_tie[0]`` to ``[2]``, ``cycle_tie`` and ``best_tie``) and four
changed ones, the bit-60 flops ``u_fifo/g_word[0..3].word_data[60]``,
whose D pins now come from the flag. Release 1.1 kept these four flops,
since its top was also synthesized with its hierarchy kept.
``m_axis_tdata[60]`` is unchanged.

The stage is ``make -C flow/bulldog_var eco1``. ``scripts/eco_cones.py``
compares the release 1.1 and patched netlists register by register and
writes the plan, which copies the cones of the added and changed
registers and reuses routed nets that simulation finds equal.
``eco1_edit.tcl`` places, connects and routes the plan's cells,
``eco_extract.tcl`` extracts the result and times it at four corners
(slow, fast, and slow_kit and fast_kit with the kit's Liberty 0.1.4), and
``eco1_repair.tcl`` repairs timing. Antenna repair, fill and the merged GDS
follow. Figures ahead of sign-off are the ECO's own extraction.

Start point
===========

The stage starts from a rebuild of release 1.1. The release 1.1 target
(then named ``make release``) ran on commit 44b0d74, whose scripts are
those of 923056b, from 21:29 to 23:05 UTC on 23 December 2026. All 32 of
its own steps passed, with SIGNOFF PASS for resolver_tile and
bulldog_var. The following table gives the SHA-256 of its outputs,
which ``eco/release_1_1.sha256`` records.

=====================  ===================
Output                 SHA-256
=====================  ===================
Top merged GDS         906d5dafd01fb7ad...
Top final netlist      ad0b5adab3eaaac2...
Tile GDS               cd52f907436313ec...
=====================  ===================

Both GDS files have the SHA-256 of release 1.1 (Release 1.1 run, section
Hand-off).

Runs
====

The following table gives the five runs. Cells added are the plan's, and
slack is in ns, the worst over the four corners, from ``eco_extract.tcl``
after the edit's route and after the finished layout.

=====  ======  ================  ================  ==================================
Run    Cells   After edit route  Final             Outcome
       added   setup / hold      setup / hold
=====  ======  ================  ================  ==================================
e1     158     -0.419 / -0.020   n/a               repair stopped (RSZ-0074)
e2     161     -0.298 / -0.016   n/a               repair stopped (RSZ-0074)
e3     161     -0.234 / +0.011   n/a               repair crashed (signal 11)
e4     236     +0.147 / +0.011   +0.147 / +0.008   no repair needed, GDS written,
                                                   sign-off failed (equiv, gatesim, rtl)
e5     123     +0.149 / -0.003   +0.149 / +0.018   one hold buffer, SIGNOFF PASS
=====  ======  ================  ================  ==================================

At the slow corner alone runs e1 to e3 had setup at -0.223, -0.063 and
-0.011 ns. Runs e1 to e4 ran with six threads on cores 0 to 6, and run e5
with eight threads and ``CORE_LIST`` 7-14, as the release runs it.

Run e1
======

The first plan simulated both netlists with 2,048 uniform random patterns
and took a routed net wherever its values matched a patched net. It added
158 cells (120 copied, 33 inverters and the 5 flops), where plain copies of
the cones without net reuse would have come to 900 cells.

The edit routed, but setup was -0.223 ns at slow and -0.419 ns at
slow_kit. The misses came from an existing o21ai_1
(``u_argmax_groups/_316_``), which drove 0.113 pF at a slew of 1.70 ns
once the ECO's loads were added to its net. Five nets were over the
fanout limit, because the plan did not count the loads that it added
itself. The repair then stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_reduction/u_argmax_groups/_316_/Y' and net
      'u_reduction/u_argmax_groups/_093_' at grid (745200, 1522800):
      found route to 1 pins, expected 5

The net's stored global route was older than a diode that the edit's own
antenna repair had added to it, so the resizer's tree did not reach its
pins.

Run e2
======

The plan now counted its own loads and gave every full branch a buffer,
and antenna repair moved out of the edit to after the timing repair. After
the edit's route setup was -0.063 ns at slow and -0.298 ns at slow_kit,
with hold at -0.016 ns at fast_kit. The repair stopped on RSZ-0074 again,
on another net of ``u_argmax_groups``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_reduction/u_argmax_groups/_284_/Y' and net
      'u_reduction/u_argmax_groups/_061_' at grid (745200, 1378800):
      found route to 1 pins, expected 2

Rebuffering builds its trees from the stored global routes, and some of
those predate the edit's changes to their nets.

Run e3
======

The reset and scan-enable nets had pulled added flops up to 0.9 mm from
their cones, so the cells were now placed by their local nets only. The
repair sized cells and nothing else, and the global router was not started
before it. After the edit's route setup was -0.011 ns at slow and -0.234 ns
at slow_kit, with hold at +0.011 ns. The repair crashed on a size
change::

    Signal 11 received
    Stack trace:
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)
     5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)

A cell swap calls the global router back to mark its nets for rerouting,
and that callback fails when the router has not been started.

Run e4
======

A far load now joins a routed net through a buffer beside the driver (75
buffers), a full branch takes a clone of its driver (3 clones), and each
added flop is placed at the end of its data cone. The incremental global
route is started before the repair. The plan added 236 cells. After the
edit's route setup was +0.147 ns and hold +0.011 ns over the four corners,
so the repair changed nothing, and fill and the merged GDS followed with
setup +0.147 ns and hold +0.008 ns.

The release sign-off of run e4 failed::

    FAIL  equiv        5 of 6 items passed, 172 s
            fail registers: 1 of 2721 registers' next states differ from
            the synthesised netlist: u_reduction.group_tie[2]
    FAIL  gatesim      22 of 24 items passed, 259 s
            fail final/test=random,seed=1: ... word 124: got
            000192f77c06a0f9 last 0, expected 100192f77c06a0f9 last 0
            (instance 0, segment 0, position 123) ...
    SIGNOFF FAIL bulldog_var_eco1 (not signed off): 28 passed; failed:
      gatesim, equiv, rtl, record; not applicable: rebuilt, faults

The random run with seed 2 failed at the same word. The rtl check also
found registers that differ, which follows from the same fault, and the
record check failed because ``runs/signoff.csv`` held no row for the ECO
top yet. The 28 checks that passed included frozen (7 of 7, with 236
cells added, none removed, resized or moved, and 604 nets rerouted) and
slack (setup +0.318 ns, hold +0.030 ns), at 125.33 mW and 22,032 placed
cells.

Uniform patterns almost never make two 11-bit words equal. A compare for
greater and one for greater or equal therefore gave the same values in
simulation, and the plan reused the wrong one for ``group_tie[2]``. Word
124 of the random case carries a chance tie inside group 2, the same word
at which bit 2 of ``group_tie`` stuck at 0 is caught in the directed
mutant run (Mutants of the tie-flag logic, section Ties inside groups 1
and 2).

Run e5
======

One third of the patterns are now uniform, one third mostly 0 (the AND of
five draws) and one third mostly 1. Before the layout is touched, the
edited netlist is simulated again with new patterns and must agree with
the patched netlist at every data pin of the nine target registers.
``eco_cones.py --check`` judges an earlier plan the same way, and it fails
run e4's plan at ``group_tie[2]/D``. The plan's report gives::

    copied cells  54
    inverters on routed nets  19
    buffers isolating routed nets from far loads  42
    leaf nets  49, of them 29 found by simulation
    new nets  78
    data pins checked by simulation  27, differing  0

The 123 cells are the 54 copied cells, 19 inverters, 42 isolation
buffers, 3 clones and the 5 flops. The new cells have 84 data pins on
routed nets. After the edit's route setup was +0.149 ns and hold -0.003 ns,
at the scan-data pin of ``group_tie[0]``. The repair added one hold
buffer::

    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-9321] eco1 repair: 1 cells and 2 nets touched: hold7072

After repair, antennas and fill the ECO's extraction gave setup +0.149 ns
and hold +0.018 ns.

Sign-off of run e5
==================

``signoff run signoff/bulldog_var_eco1.toml -j 8 --release`` ran from
00:10 to 00:22 UTC on 24 December 2026 and ended with::

    SIGNOFF PASS bulldog_var_eco1: 33 passed; not applicable: faults

The following table gives its figures beside those of release 1.1.

==============================  ==================  ==================
Figure                          Release 1.1         Run e5
==============================  ==================  ==================
Placed cells                    21,795              21,920
Cell area (um2)                 375,076             376,395
Power, typical (mW)             125.05              125.22
Leakage (mW)                    0.0063              0.0064
Clock power (mW)                12.95               12.99
Setup (ns)                      +0.321              +0.319
Hold (ns)                       +0.076              +0.053
Shift-mode setup (ns)           +28.157             +28.153
Static IR drop                  0.145%              0.145%
Frame of 256 detections         22,114 cycles       22,114 cycles
Mutants caught, all / control   93%, 85%            93.3%, 85%
Cells added, bound 278          n/a                 124
Cells removed, resized, moved   n/a                 0, 0, 0
Nets rerouted                   n/a                 358
Wire length (um)                n/a                 1,850,494
==============================  ==================  ==================

The 124 added cells are the plan's 123 and ``hold7072``. The targets of
the ECO sign-off (at most 22,500 placed cells and 126.19 mW) hold. The
worst setup path lies outside the ECO's logic, from ``u_feeder/launch[6]``
to the write gate of ``u_ingest``.

DRC passed with no marker and LVS passed. Equivalence passed 6 of 6 items,
the RTL comparison 7 of 7 and the bench on the netlists (gatesim) 24 of
24. Coverage was 99.87% of lines and 99.16% of branches, and the mutant
draws caught 28 of 30 and, in the control draw, 17 of 20. The frozen
check found no change on ports, pins, pin order, outline, placement or
clock tree, with its exception list naming the five flag flops as new
clock sinks.

The record was written by::

    signoff run signoff/bulldog_var_eco1.toml --record --only bench,size,
      placement,routing,slack,power,exceptions,sdc,constrained,parasitics,
      corners,clocks,electrical,goals,frozen --out build/signoff/rec_eco1

Not run or checked
==================

The release 1.2 run has not been made, so run e5 is signed off as a run of
its own and not as the release. The kit's extra DRC rules were run on the
top of run e4, not of run e5 (run record Kit's extra DRC rules). Runs e1
to e3 ended in the repair and were judged by the ECO's extraction alone.
The plan's simulation is no proof of equivalence, which rests on the
sign-off's equivalence check. The bench of run e5's sign-off played the
stored cases from before the two tie cases that the directed mutant run
added to the random case, and the directed flag mutants were run on the
patched RTL only, not on the ECO netlist. The 900 cells of plain cone
copies are the plan's count and were never placed.

.. ===========================================================================
.. kit_liberty_and_antennas.rst
.. Closure against the kit's Liberty and the strict antenna deck
.. ===========================================================================

======================================================
Kit Liberty revision, antennas and repair displacement
======================================================

1 Liberty revisions
===================

The flow and sign-off time the cells with the flow platform's copy of the
SG13G2 standard-cell Liberty, revision 0.1.3. The kit ships revision
0.1.4, in which 199 fall and 195 rise capacitance ranges, 24 pin
capacitances and about 1,800 table rows differ, and some arcs of
sg13g2_a21o, sg13g2_mux2 and sg13g2_mux4 are split by condition
(OpenSTA warns STA-1111 when both are loaded). ``scripts/flat_timing.sh``
takes the revision as ``--liberty platform`` or ``--liberty kit`` and the
level as ``--level``.

The following table gives flat timing of the last routed top before this
work (run s4eco, the ECO of the release run's flow) and of the tile
alone, with each revision.

==============  ========  ===============  ==============  ==================
Level           Liberty   Setup, slow      Hold, fast      Failing endpoints
==============  ========  ===============  ==============  ==================
resolver_tile   0.1.3     +0.713 ns        +0.033 ns       0
resolver_tile   0.1.4     +0.628 ns        +0.005 ns       0
bulldog_var     0.1.4     -0.230 ns        -0.031 ns       3 setup, 10 hold
==============  ========  ===============  ==============  ==================

1.1 Cause
---------

The setup misses were the gated registers ``u_feeder/increment[12]``,
``[14]`` and ``[15]``. Their worst path starts at ``u_feeder/step[3]``,
whose output passes a delay cell ``hold9782`` (sg13g2_dlygate4sd3_1,
0.727 ns) before the buffer ``place8582``. That buffer feeds the scan-data
pin of ``u_feeder/step[4]``, which needed the delay for hold, and the
increment adder, a chain of 25 gates. The flow's hold repair saw only the
platform's corners, where the path still met setup (+0.061 ns). With the
kit's revision the adder is slower and the flop's setup time is 0.386 ns,
so the shared delay cell cost the path its slack::

    0.727    4.089 v hold9782/X (sg13g2_dlygate4sd3_1)
    ...
    0.181    9.567 v u_feeder/_1970_/Y (sg13g2_nand2_1)
            -0.386   library setup time
            -0.230   slack (VIOLATED)

The hold misses were input-port and SRAM data paths (``s_axis_tdata`` to
``u_ingest/pin_data``, SRAM ``A_DIN`` pins) and scan-data pins in
``u_feeder``, by 2 to 31 ps. The ECO stage repaired hold with no margin,
since the route stage's variables leave out ``HOLD_SLACK_MARGIN``.

1.2 Attempts
------------

The ECO stage loads the kit's revision as two more corners, slow_kit and
fast_kit, beside slow and fast (``ECO_CORNERS``), with the same wires.
Three rounds were run on the same routed top (run d1, which equals run s4
exactly). The figures are the ECO's own after its reroute, which gave the
same -0.066 ns as flat timing on round 1.

=====  =====================================  ============  ============  ===========  ===========
Round  Change                                 Setup slow    Setup         Hold fast    Hold
                                                            slow_kit                   fast_kit
=====  =====================================  ============  ============  ===========  ===========
1      kit corners, setup margin 0.03 ns      +0.146        -0.066        +0.040       -0.005
2      and delay cells on paths within        +0.320        +0.170        +0.033       -0.005
       0.1 ns of setup made plain buffers,
       setup margin 0.1 ns
3      and hold margin 0.05 ns                +0.315        +0.112        +0.057       +0.014
=====  =====================================  ============  ============  ===========  ===========

Round 1 (run k1) sized four gates and swapped pins on the adder, but the
delay cell stayed, and the changed nets, timed without wires until they
were routed again, lost 0.12 ns in the reroute. Round 2 (run k2) turned
``hold9782`` and two delay cells on the reset path into sg13g2_buf_1;
the hold repair that follows, with all four corners loaded and setup
protected, put its delay on the hold-critical branches only. Removing the
cells instead stopped the incremental router (GRT-0703). Round 3 (run
d1eco2) restored a hold margin of 0.05 ns, which added 113 delay cells.
The release run's own figures are in the release record.

2 Antennas across the tile boundary
===================================

``scripts/antenna_strict.sh`` runs the kit's antenna deck with no credit
for a diode that only a higher metal joins: each layer's metal counts
against the gate unless a diode is joined by that layer. It records the
worst ratio at every step, and fails on any marker not on a waiver list
with its ratio. Its own test builds a gate with a long wire and no diode,
and one whose diode joins only on Metal3, and both fail.

The following table gives the runs of the check.

==================  ==========  ===========================================
Layout              Time        Result
==================  ==========  ===========================================
tile (base)         142 s       no marker, worst 193.34 (Metal3 step)
top s4eco2          9 min 37 s  8 markers on one net, 201.01 at Metal4
top d1eco           about 10 m  the same net, 201.01
top d1eco3          about 10 m  three nets, 200.37 to 201.01, and 9 opens
top d1eco4          about 10 m  one net, 200.74 at Metal4
top d1eco6          about 10 m  no marker, worst 195.07 (Metal3 step)
==================  ==========  ===========================================

2.1 Cause
---------

The net that failed on the earlier tops is ``u_sram_s0/net9077``, into
the SRAM pin ``u_sram_s0/u_macro/A_DIN[9]`` (gate area 0.2 um2). OpenROAD
reads its cumulative ratio at Metal4 as 190.84, the deck as 201.01: the
deck also counts the SRAM's own Metal1 and Metal2 on the pin (ratio 11.7),
which the abstract leaves out. The net's one diode was joined only on
Metal5, so it protected nothing below.

2.2 Attempts
------------

``repair_antennas -ratio_margin 10`` after the ECO's routing inserted six
diodes (run d1eco), but none on that net, although its figure of 190.84
lies within 10% of the limit. Diodes placed after the ECO's detailed
routing (run d1eco3) were left unconnected by the incremental router (9
opens in LVS). The ECO now reads OpenROAD's ratios on the routed input
before any edit, places a diode beside each gate whose cumulative ratio
without a diode exceeds 180 (150 for an SRAM input), and routes those nets
again with the rest of its changes (run d1eco4: 34 diodes). That cleared
the SRAM pin, and left one gate at 200.74: the delay cell ``hold9891``
that the ECO's own hold repair had put on the input port
``s_axis_tdata[62]``, which OpenROAD read at 189. The chip's wiring to an
input pin adds to the same gate and is seen by no check of the block, so
the ECO last gives each input port except the clocks a diode beside its
pin (run d1eco6: 61 diodes). The strict check then passes with a worst
ratio of 195.07, and the top's sign-off passes (setup +0.105 ns, hold
+0.052 ns with the platform's Liberty; flat timing with the kit's +0.052
and +0.009 ns). The worst setup path is now the input
``s_axis_tdata[32]`` through its input buffer (+0.105 ns, repaired to the
ECO's margin of 0.1 ns), where run d1eco4 gave +0.274 ns on another path.

3 Repair cells moved by legalization
====================================

Repair at global route places buffers along each net's tree, sometimes
over a tile, and legalization may then move them up to 1,100 um.
``global_route.tcl`` now writes ``grt_displacement.rpt`` with each repair
cell's place before and after legalization and its worst setup slack at
route parasitics, and the ECO writes the slack through each cell moved
more than 50 um at every corner (``eco_displaced.rpt``). In run d1 (the
release flow) the figures were as follows.

=========================  ======  ==========  =============================
Cells                      Count   Moved       Worst slack through them
=========================  ======  ==========  =============================
Placed by legalization     218     0 to 516    n/a
Moved over 50 um           8       57 to 516   +2.41 ns (setup, route
                                   um          parasitics)
=========================  ======  ==========  =============================

Six of the eight are sg13g2_buf_8 (``wire9712`` to ``wire9717``) that
repair put at x = 18.24 um over ``u_tile0`` and that legalization moved
512 um east into the spine. Their nets are timed only in the shift mode,
with over 32 ns of slack. The others moved 125 um (``wire9623`` in
``u_feeder``, +2.41 ns) and 57 um (``wire9695`` at ``u_sram_s6``,
+5.49 ns). No path within 100 ps of its limit runs through a moved cell,
so the flow is unchanged. The fix that would follow is a placement region
at the tile's edge for the repair of nets that cross a tile, so that
their buffers are placed at the edge from the start.

4 Flow comments and the overflow rule
=====================================

``global_route.tcl`` runs its last incremental pass without
``-allow_congestion``, so any overflow left after repair stops the step
with an error. Run d1 ended its global route with no overflow and the
same slack as run s4. The comments of ``global_route.tcl`` and
``config.mk`` describe the repair that the script makes.

.. ===========================================================================
.. spare_cells.rst
.. Spare-cell groups of release 1.3, development runs
.. ===========================================================================

================================
Spare cells: development runs
================================

Release 1.3 inserts spare-cell groups at both levels after global
placement (Bulldog-VAR specification, section 11). The runs below were
made in the working tree on 24 December 2026, the tile with eight threads
on cores 0 to 7 and the top with seven on cores 8 to 14. Each run fixed
what the one before it showed. None of them is the release run, whose
figures are in ``release_1_3.rst``.

Tile runs
=========

The following table gives the tile runs from global placement on. The
tile's RTL is that of release 1.2, so synthesis and floorplan were kept.

=====  ==========================================  =================================================
Run    Group and clock                             Outcome
=====  ==========================================  =================================================
t1     15 cells, flop on the root clock            stopped in global placement's hook: odb has no
                                                   placement status FIXED (FIRM is its name)
t2     as t1                                       stopped: ODB-0369, a tie net connected to a cell
                                                   already dont_touch
t3     as t1, dont_touch after connection          routed; the review then asked for a clock gate
                                                   in front of each spare flop (R13-1)
t4     16 cells, gate on the root, GATE tied low   stopped in the tree's repair: RSZ-3009, hold
                                                   repair could not buffer a dont_touch gate's SCE
t5     as t4, no dont_touch on gate and flop       stopped by hand when the top showed the flop
                                                   unclocked in functional mode (GATE tied low)
t6     gate on the root, GATE tied high            routed and signed off without the release bars:
                                                   grid and ir failed, hold -0.001 ns, 25.40 mW
t8     gate joined to a tree leaf after the tree,  routed; slack, clocks and power pass
       hold margin 0.05 ns                         (setup +0.705 ns, hold +0.039 ns, 23.27 mW);
                                                   grid and ir failed as in t6
=====  ==========================================  =================================================

Run t7 was stopped a minute after it started, to take the hold margin of
t8.

Run t6 answered three questions. First, its power was 25.40 mW against
23.27 mW for release 1.2. The instance power of sign-off's power check
showed 84 sg13g2_buf_16 delay buffers on the clock root, against 11 in
release 1.2, worth 2.03 mW. The tree builder had balanced each spare
gate's one-flop branch against the deep register tree. In run t8 the
gates' CLK pins stayed open while the tree was built, and
``flow/common/spare_clocks.tcl`` joined each to the nearest leaf of its
domain with fewer than eight loads::

    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 10 delay buffers
    [INFO FLW-9313] spare_clocks: spare_0_0_gate_0 on clknet_leaf_68_clk_core_regs, 42.2 um from its driver

Second, sign-off's grid check found the spares' supply pins on no net::

    fail pins: 784 supply pins are on no net of their kind (global_connect ties cells that were added late)

``global_connect`` skips dont_touch cells, and the script set dont_touch
before it ran. The spares now take dont_touch after ``global_connect``,
and the spare check fails on an unconnected supply pin. On run t8's
database it did (784 errors).

Third, hold at fast missed by 0.0007 ns on the input port path from
ctl_cmd[1], with the flow's hold margin of 0.03 ns. The margin is now
0.05 ns, and run t8 gave +0.039 ns in sign-off's timing.

CI's early sign-off and floorplan check, run on the tile placed with
gates left open, found the spare flops unclocked at placement::

    fail clock/func: 28 register clock pins have no clock: spare_0_0_flop_0/CLK, ...
    FAIL  scan chains                  chain [0] spans clk_core, open; ...

The gates now hang on the root from insertion, and
``flow/common/spare_clock_hold.tcl`` takes them off it just before the
tree builder runs (PRE_CTS_TCL; at the top beside the SRAM clock pins in
``cts_pre.tcl``), so that the placed database is fully clocked and the
tree is built as in run t8. The CI placement of the tile then passed the
early sign-off, the floorplan check and the spare check.

Sign-off's equivalence, structure, crossings, LVS, DRC and gate-level
simulation checks passed on run t6 with the spare cells in place, so
unconnected spare outputs and spare flops that only sit in a scan chain
need no entry in the configuration.

Top runs
========

The top runs used the tile views of release 1.2, since the tile's own
views were not ready.

=====  ==========================================  =================================================
Run    Change                                      Outcome
=====  ==========================================  =================================================
p1     15 cells, 8 x 15 grid, a third of a grid    placed: 38 groups, all on clk_core; no group in
       cell in rows                                the SRAM channel between S0 and S1 or north of
                                                   the gaps, 277 um from the gap rows
p2     16 cells, 8 x 12 grid, a fifth in rows,     stopped in cts_post.tcl: the mean register
       GATE tied low                               arrival read -inf (FLW-9203), since the spare
                                                   flops took no clock
p3     GATE tied high, gate on the root            routed: 40 groups, one on clk_fab (FLW-9307,
                                                   85 um from the middle of its flops)
=====  ==========================================  =================================================

A dry run of the insertion on release 1.2's placed top chose the grid.
A grid of 8 x 13 gave 42 groups of 16 cells, 672 cells or 3.07% of the
top's 21,920, and 8 x 12 gave 40 groups (2.92%). Run p3's snapshot
figures are in ``snapshot_gaps.rst``.

.. ===========================================================================
.. top_route.rst
.. Clock tree, routing and GDS of bulldog_var
.. ===========================================================================

=======================
bulldog_var routing
=======================

Run
===

The tile views were written again from the routed tile
(``make tile_views TILE_SOURCE=6_final``), one corner a session. The tile's
results hold no SPEF, so ``generate_abstract`` timed the routed tile with
placement parasitics. The top then went through synthesis and placement
from commit 747b7f6 (``make place``), the clock tree with the hooks of
commit 1dc606b (``make cts``), global routing with the step of commit
3af0008 (``global_route.tcl``), and detailed routing, fill and GDS with the
stock steps, on cores 0 to 7 with eight threads. Timing after the tree
comes from ``make cts_timing``, which reads the SDC afresh with the tree
built.

The two views differ as they should. Both carry the tile's clock insertion
delay on ``clk_core``, and the clock-to-output arcs include it.

=====================================  ================  ================
View figure                            slow              fast
=====================================  ================  ================
Insertion delay, min and max (rise)    0.960, 1.202 ns   0.423, 0.530 ns
Clock-to-output, shortest and longest  1.686, 2.450 ns   0.732, 1.033 ns
=====================================  ================  ================

Clock tree
==========

The tree builder puts the four tiles, the nine SRAMs and the 42 clock
gates on one macro tree (55 sinks) and balances it by delay buffers. An
SRAM, whose clock pin has no insertion delay, got a chain of up to seven
of them to reach the level of the tiles' registers. A scratch run of the stock tree on this placement
showed ``u_sram_d`` clocked behind seven delay buffers and a hold miss of
0.706 ns into it.

``cts_pre.tcl`` now takes the SRAM clock pins off ``clk_core`` before the
tree is built, and ``cts_post.tcl`` hangs each one, through a clock buffer
of its own beside the pin, on the ungated register tree net whose arrival
comes nearest the registers' mean. The tiles stay with the tree builder,
which balances them by the insertion delay of their views. The leaves keep
the limit of eight loads (``CTS_CLUSTER_SIZE``), and an SRAM joins only a
branch net with fewer than eight. ``cts_post.tcl`` reports the balance at
the slow corner.

==========================  =============================================
Sink group                  Clock arrival (slow)
==========================  =============================================
Top registers (2,859)       2.439 to 2.962 ns, mean 2.801 ns
SRAMs (9)                   2.776 to 3.115 ns
Tile registers (4 tiles)    pin 1.427 to 1.584 ns, plus 1.202 ns of the
                            view: 2.629 to 2.786 ns
==========================  =============================================

The register tree still starts with a chain of thirteen delay buffers
(1.3 ns), which matches the directly clocked registers to the branches
behind the clock gates. Repair after the tree inserted 363 hold buffers.

``make cts_timing`` gave ``worst slack max 0.175``, ``worst slack min
0.027``, ``wns max 0.000`` and ``tns max 0.000``.

==========  =========  ===============  ==============  =============
Corner      Clock      Setup slack      Hold slack      Recovery
==========  =========  ===============  ==============  =============
slow        clk_core   0.175 ns         0.038 ns        1.313 ns
slow        clk_fab    1.790 ns         0.477 ns
fast        clk_core   1.502 ns         0.027 ns        3.361 ns
fast        clk_fab    3.652 ns         0.165 ns
==========  =========  ===============  ==============  =============

Nineteen SRAM data inputs (A_DIN of S0 to S3) exceed their 0.6 ns slew
limit, by up to 0.23 ns, and one input buffer reaches its capacitance
limit.

Global route
============

``antenna_diodes.tcl`` put 1,952 sg13g2_antennanp cells beside the tile
inputs and beside the gates that the tile outputs drive, then ran
``global_connect`` and ``detailed_placement``. Global routing with the
flow's layer adjustments ended with ten overflowing cells, each by one
track.

=======  ========  ========  =========  ===========
Layer    Resource  Demand    Usage      Overflow
=======  ========  ========  =========  ===========
Metal2   100,395   61,290    61.05%     2
Metal3   185,343   93,162    50.26%     3
Metal4   241,841   115,450   47.74%     3
Metal5   308,032   63,404    20.58%     2
Total    835,611   333,306   39.89%     10
=======  ========  ========  =========  ===========

None lies in the central column. Eight are on the west edge beside S3,
where the scan pins sit and the router crosses the partly covered cells
along the SRAM, and two are at the mouth of the upper west pin channel
(x 403 to 410 um), as at placement. The stock step stops on any overflow,
so ``global_route.tcl`` runs it with ``-allow_congestion`` and writes the
same results.

With global-route parasitics the top reads ``worst slack max -3.342``,
``worst slack min -1.268`` and ``tns max -45.206``, with 442 pins over
their slew or capacitance limit. The worst path starts at ``u_reduction/north_q[0]``, whose Q
net carries 0.814 pF at a fanout of two and a slew of 4.6 ns.

Three attempts to clear the overflow or the slews did not hold:

* With the top's chains, scan_en and test_mode at the mouth of the upper
  west pin channel and the tile chains on the gap above the stack and the
  south tile's flank, global routing ended with a total overflow of 204.
  With all of them on the gap and the flank, the total was 42. Both
  were withdrawn.
* Soft blockages over the SRAM pin channels, with the pins on the flank,
  left nine port buffers without a legal site (DPL-0036).
* The stock repair at global route inserted 225 buffers on 181 nets, and
  legalization then failed for 59 long-wire buffers over the tiles
  (DPL-0036). With a wider legalization reach they were placed, but the
  incremental global route that followed had not ended five minutes
  later, and the step was stopped.

Detailed routing therefore started from the global route without repair.

Detailed route
==============

The router went from 9,944 violations in its first pass to 0 after six
further iterations (9 min 18 s). Antenna repair then found 148 violations,
inserted 220 diodes and routed again, then 2 more, after which
``check_antennas`` found 0 net and 0 pin violations and the router's
last pass ended with 0 violations. Fill placed 42,379 filler cells.

Finish
======

``make finish`` filled the top, extracted it, wrote
``6_final.{odb,def,v,spef,gds}`` and merged the SRAM and the routed tile
into the GDS. Its report (``6_finish.rpt``, with the SPEF read once for
both corners) gives ``wns max -3.48``, ``tns max -48.94`` and ``worst
slack max -3.48``. From the stage's metrics:

================================  ========================================
Figure                            Value
================================  ========================================
Setup, worst and total            -3.479 ns, -48.943 ns (71 endpoints)
Hold, worst and total             -0.043 ns, -0.257 ns (8 endpoints)
Slew, capacitance limits          313 and 107 pins over
Fanout limit                      9 data nets over (worst 26), no clock net
Antenna cells                     2,174
================================  ========================================

The worst setup paths end in ``u_reduction``, such as the one from
``u_tile0/lane_sum[109]`` into ``u_reduction/south_i[59]``, whose last net
carries 0.52 pF at a fanout of one (5.48 ns). The worst hold path,
into ``u_reduction/south_q[50]`` at the fast corner, misses by 0.04 ns.

``runs/bulldog_var_routed.png`` (``make routed_view``) shows Metal2 to
Metal5 of the top cell with the macro outlines. The spine is full from
the SRAM row to its north end, and long Metal4 wires run the full height
of the strips outside the tiles: nets of the reduction that the global
router sent round the tiles to clear the spine.

Open problems
=============

* The ten overflowing global-route cells were left to the detailed router,
  which routed them without violation. The scan pins beside S3 stay the
  cause.
* Setup is missed by 3.48 ns after routing. The routes point to the crowding at
  the middle of the spine, where the lane sums of all four tiles meet the
  reduction: global routing cleared it by detours round the tiles, and
  the repair at global route, whose buffers then land over the tiles, did
  not complete. The reduction's placement density there needs lowering
  before the tree, so that the routes stay short.
* The SRAM clocks spread by 0.34 ns against the registers' mean, since
  the wire to each SRAM's buffer is reckoned at a fixed delay per um.

.. ===========================================================================
.. integration.rst
.. Bulldog-VAR datasheet: chip integration of the hard block
.. ===========================================================================

=======================================
Bulldog-VAR chip integration
=======================================

1 Outline
=========

Bulldog-VAR release 1.4 is delivered as one hard block, ``bulldog_var``, on
IHP SG13G2. It holds four ``resolver_tile`` hard blocks and nine
RM_IHPSG13_1P_256x32_c2_bm_bist SRAMs, and the chip places it by its LEF
abstract and times it by its Liberty views.

Release 1.4 is release 1.3 with a frame parity in bit 61 of every result
and report word, added to release 1.3's routed top by a change of the
signal layers alone with the top's spare cells (section 12.4). The tile,
the floorplans, outlines, pins, pin order, placement, clock trees and base
layers are release 1.3's, which was a new base revision of both levels:
the tie flag of release 1.2 in the RTL, both levels placed and routed
again from the same floorplans, outlines, pins and pin order, with groups
of spare cells for metal-only fixes (section 12). Unless a figure says
otherwise, positions, pins, clock insertion and port slack were measured
on the final databases of the release 1.4 run, whose changed top equals
that of development run p2 (the same GDS and netlist). Clock insertion
and port slack were measured with the flow's own extraction of the final
top, not with a sign-off extraction (sections 5.2 and 6.2).
``scripts/integration_figures.tcl`` prints these figures from the run's
results, except the power and static drop of section 4, which come from
sign-off runs. Appendix A, section 2.1 and section 3 were measured on the
release 1.4 top of development run p1, which has the same cells, pins and
places, by ``scripts/pin_map.py``, ``scripts/port_registers.py`` and
``scripts/keepout_table.py``; the release run checks each table against
its database.

1.1 Die and orientation
-----------------------

The following table gives the outline. Coordinates are in um from the
die's lower-left corner, with the block in R0, north up.

==================  ==============================================
Item                Value
==================  ==============================================
Die                 1,386.72 x 2,313.36 um (3,207,983 um2)
Origin              (0, 0) at the lower-left corner, R0
Core                (18.24, 18.90) to (1,368.48, 2,294.46)
Supply ring         1.74 to 13.74 um inside the west and east edges,
                    2.40 to 14.40 um inside the south and north edges
Tile                502.56 x 793.80 um, core (10.08, 11.34) to
                    (492.48, 782.46)
SRAM                416.64 x 118.78 um
==================  ==============================================

The data flows from the south edge to the north edge. The snapshot stream
enters on the south edge, the result stream leaves on the north edge, and
the test ports are on the west edge. The east edge has no signal pin.

1.2 Macro arrangement
---------------------

The tiles stand in a 2x2 array about a central spine, with their port edges
facing it, and the SRAMs stand below them in two stacks with the descriptor
SRAM between. The following table gives every macro's orientation and
bounding box.

=====================  =============  ======  ==========================================
Instance               Cell           Orient  Bounding box (um)
=====================  =============  ======  ==========================================
u_tile0                resolver_tile  R0      (18.24, 687.96) to (520.80, 1,481.76)
u_tile1                resolver_tile  MX      (18.24, 1,500.66) to (520.80, 2,294.46)
u_tile2                resolver_tile  MY      (865.92, 687.96) to (1,368.48, 1,481.76)
u_tile3                resolver_tile  R180    (865.92, 1,500.66) to (1,368.48, 2,294.46)
u_sram_s0/u_macro      SRAM           MX      (18.24, 18.90) to (434.88, 137.68)
u_sram_s1/u_macro      SRAM           R0      (18.24, 219.24) to (434.88, 338.02)
u_sram_s2/u_macro      SRAM           MX      (18.24, 351.54) to (434.88, 470.32)
u_sram_s3/u_macro      SRAM           R0      (18.24, 551.88) to (434.88, 670.66)
u_sram_s4/u_macro      SRAM           MX      (951.84, 18.90) to (1,368.48, 137.68)
u_sram_s5/u_macro      SRAM           R0      (951.84, 219.24) to (1,368.48, 338.02)
u_sram_s6/u_macro      SRAM           MX      (951.84, 351.54) to (1,368.48, 470.32)
u_sram_s7/u_macro      SRAM           R0      (951.84, 551.88) to (1,368.48, 670.66)
u_sram_d/u_macro       SRAM           MX      (484.80, 18.90) to (901.44, 137.68)
=====================  =============  ======  ==========================================

The channel between the two tiles of a column is 18.90 um. The tiles'
facing edges are at x = 520.80 and x = 865.92 um, and the spine proper
runs from x = 540.80 to 845.92 um (305.12 um). The gaps beside the
descriptor SRAM are 49.92 um (west) and 50.40 um (east) wide.

1.3 Changes from release 1.2
----------------------------

Nothing changes at the ports. The pins, the pin order and the outline
are those of release 1.2 by the LEF comparison of the release run, the
result word keeps the tie flag in bit 60, and the port budgets of section
6.1 are unchanged. The mean clock arrival of clk_core at slow, from which
those budgets count, is 2.550 ns against 2.450 ns in release 1.2, and
that of clk_fab 0.469 ns against 0.971 ns (section 5.2).

Inside the block both levels carry spare cells: 27 groups of 16 in each
tile and 32 at the top (section 12). Each spare flop is a scan flop on a
chain of its domain, so the chains grew (section 8), and the idle spare
clock gates take clk_core or clk_fab at a leaf of the tree.

1.4 Changes from release 1.3
----------------------------

Bit 61 of every m_axis word is new: it carries the frame parity, which
releases 1.0 to 1.3 sent as 0 (interface, section 3.1). A receiver written
for release 1.3 reads the bit as 0 and must ignore it. Nothing else
changes at the ports: the pins, pin order and outline are release 1.2's
by the LEF comparison of the release run, and the port budgets of section
6.1 stand. Every clock arrival is release 1.3's to within 1 ps at each
corner, and the latest clk_fab register arrival at slow reads 0.499 ns
against 0.498 ns. Port m_axis_tdata[61] is now driven from the parity
flop, 215.7 um from its pin, and its output path has +4.393 ns of setup
slack against +4.418 ns for the worst m_axis output of release 1.3
(section 6.2).

2 Pins
======

2.1 Pin map
-----------

Every signal pin lies flush with the die edge. Pins on the south and north
edges are Metal4 rectangles of 0.20 x 0.72 um, and pins on the west edge
are Metal3 rectangles of 0.72 x 0.20 um. The stream pins of the south and
north edges stand in bit order on every second Metal4 track, a pitch of
0.96 um, so that the chip's repeater rows can map onto them bit for bit.
The floorplan places and fixes them at positions derived from the macro
outlines, so every run of the floorplan gives the same positions. The pin
placer orders the test pins of the west edge, and the chip routes to all
of them by the positions of the abstract (Appendix A gives them). The
following table gives the pin groups by interface, with positions of pin
centres along the edge.

=============  =====  ======  ====  ====================  ==============  ===============================
Group          Edge   Layer   Pins  Span (um)             Pitch           Ports
=============  =====  ======  ====  ====================  ==============  ===============================
Snapshot low   south  Metal4  35    x = 443.04 to 476.64  0.96 um         clk_core, s_axis_tdata[31:0],
                                                                          s_axis_tvalid, s_axis_tuser
Snapshot high  south  Metal4  35    x = 909.60 to 943.20  0.96 um         s_axis_tdata[63:32],
                                                                          s_axis_tlast, s_axis_tready,
                                                                          rst_core_n
Result         north  Metal4  69    x = 660.00 to 727.20  0.96 um         clk_fab, m_axis_tdata[63:0],
                                                                          m_axis_tvalid, m_axis_tlast,
                                                                          m_axis_tready, rst_fab_n
Test           west   Metal3  88    y = 20.58 to 669.90   0.84 um, least  scan_in[42:0], scan_out[42:0],
                                                                          scan_en, test_mode
=============  =====  ======  ====  ====================  ==============  ===============================

The snapshot groups are centred in the routing gaps beside the descriptor
SRAM and the result group on the spine, and the test group stands at the
edge of the west SRAM stack, since the macros block every other path from
those edges. Within each stream group the pins run west to east in the
order of the following table, one pitch apart. The clock stands at its
group's west end and the reset at its east end, each with one free slot
(1.92 um from centre to centre) between it and the next pin, which leaves
the chip room to shield the clock and keeps the reset apart from the data.
The beat controls follow the data.

=============  ==================================================  ============================
Group          Order, west to east                                 Centre of bit n (um)
=============  ==================================================  ============================
Snapshot low   clk_core, free slot, s_axis_tdata[0] to [31],       x = 444.96 + 0.96 n
               s_axis_tvalid, s_axis_tuser
Snapshot high  s_axis_tdata[32] to [63], s_axis_tlast,             x = 909.60 + 0.96 (n - 32)
               s_axis_tready, free slot, rst_core_n
Result         clk_fab, free slot, m_axis_tdata[0] to [63],        x = 661.92 + 0.96 n
               m_axis_tvalid, m_axis_tlast, m_axis_tready,
               free slot, rst_fab_n
=============  ==================================================  ============================

The single control pins stand at the positions of the following table.

===============  =====  ================
Port             Edge   Centre (um)
===============  =====  ================
clk_core         south  x = 443.04
s_axis_tvalid    south  x = 475.68
s_axis_tuser     south  x = 476.64
s_axis_tlast     south  x = 940.32
s_axis_tready    south  x = 941.28
rst_core_n       south  x = 943.20
clk_fab          north  x = 660.00
m_axis_tvalid    north  x = 723.36
m_axis_tlast     north  x = 724.32
m_axis_tready    north  x = 725.28
rst_fab_n        north  x = 727.20
scan_en          west   y = 614.46
test_mode        west   y = 634.62
===============  =====  ================

Every s_axis pin register, and the register that drives s_axis_tready,
stands in the rows of the gap above its pin, in the order of the pins,
each in a row of its own from the die edge up (specification, section
6.2). The m_axis registers stand in the spine, near the result group. The
following table gives the distance from the centre of each stream pin to
the origin (lower-left corner) of the cell that captures or drives it,
along x and y, on the release 1.4 top of development run p1.
``scripts/port_registers.py`` writes the table from the run's final
database, tracing each port through its buffers and hold delay cells.

======  ==========  =====  ===========  ============  ================
Ports   Cell        Count  Median (um)  Largest (um)  Farthest port
======  ==========  =====  ===========  ============  ================
s_axis  register    68     94.1         196.0         s_axis_tready
m_axis  register    65     97.3         186.5         m_axis_tlast
m_axis  spare flop  1      215.7        215.7         m_axis_tdata[61]
======  ==========  =====  ===========  ============  ================

In release 1.2 (run e5) the 68 s_axis registers stood 112.6 um or less
from their pins, with 57.5 um at the median, against 196.0 and 94.1 um
now. The change dates from release 1.3, which gave each register a row of
its own, and the same script gives the s_axis figures above on the final
top of release 1.3. The input budget inside the block goes to the input
buffer and the hold delay that the flow adds, and to the wire from pin to
register (section 6.2). The m_axis distances were not measured for
release 1.2.

Bit 61 of the result stream is new in release 1.4 and carries the frame
parity (Bulldog-VAR interface, section 3.1), which releases 1.0 to 1.3
send as 0. A metal-only change can not move a cell, so the parity is held
in the spare flop spare_3_11_flop_0 where it stands, and the output
buffer of m_axis_tdata[61] (output172) takes its input from that flop.
The flop stands 215.7 um from the pin, farther than any m_axis register.
On the final top of release 1.3 the same script gives 48.5 um for the
m_axis register of bit 61, which stays in place in release 1.4, unused.

2.2 Tile pins
-------------

The tile's pins matter only to a tool that reads the tile's own abstract.
All 273 signal pins are Metal3 rectangles of 0.72 x 0.20 um on the tile's
east edge in R0, at a minimum pitch of 0.84 um. The following table gives
their groups, read from the tile abstract that the top was built with.

==================================  =====  =====================
Ports                               Pins   Span in R0 (um)
==================================  =====  =====================
ctl_*, rst_core_n, scan_*           55     y = 17.22 to 222.18
clk_core                            1      y = 381.78
lane_sum[215:0]                     216    y = 396.90 to 773.22
==================================  =====  =====================

3 Keep-outs
===========

No chip wire may cross the block on any layer, because its signals use
Metal2 to Metal5 across its whole core and its grid uses TopMetal1 and
TopMetal2 across the whole die. The chip's grid joins the block on
TopMetal1 and TopMetal2 only (section 4).

Inside the block each macro carries a hard placement blockage, and no
instance halo is set in the database. The blockage reaches 10 um beyond
a tile and 5 um beyond an SRAM, clipped to the core. A strip narrower than
30 um between a macro and the core edge is blocked whole. The following
table gives the result, measured from the 13 blockages of the release 1.4
top of development run p1. ``scripts/keepout_table.py`` writes it from
the run's final database. The rows left are those of release 1.2 (run
e5).

================================  ==========================================
Place                             Rows left for cells
================================  ==========================================
Between the tiles of a column     none (the 18.90 um channel is blocked)
Central column                    x = 439.88 to 946.84 um from y = 142.68 to
                                  677.96, then x = 530.80 to 855.92 um
                                  (spine and its channels) up to the core's
                                  top edge at y = 2,294.46
SRAM pin channels                 71.56 um of each 81.56 um channel (S0 and
                                  S1, S2 and S3, S4 and S5, S6 and S7),
                                  across the stack's width
SRAM backs, SRAM to tile          none (3.52 and 2.30 um are left, less than
                                  one row of 3.78 um)
Gaps beside D                     x = 439.88 to 479.80 and 906.44 to 946.84
                                  um, below y = 142.68
================================  ==========================================

No signal of the block crosses a macro. An SRAM blocks routing on Metal1
to Metal4, and a tile on Metal1 to Metal5, where its abstract's obstruction
covers (3.215, 11.12) to (502.56, 782.68).

4 Supply
========

4.1 Supply pins
---------------

The block has one supply, VDD at 1.2 V nominal (1.08 V slow, 1.32 V fast),
and its ground VSS. The SRAMs' VDD! and VDDARRAY! are joined to VDD, and
VSS! to VSS, inside the block. The block's supply pins are the whole of its
TopMetal1 and TopMetal2 grid. The following table gives them as measured
on run e5 of release 1.2. The release 1.3 run's figures of section 4.1
(scripts/integration_figures.tcl) give the same rings, straps and pin
shapes.

==========  =========  ================================  =============================
Net         Layer      Shapes                            Position (lower edge, um)
==========  =========  ================================  =============================
VDD         TopMetal2  45 straps, 4.0 um, full width     y = 54.70 + 50.4 k
VSS         TopMetal2  45 straps, 4.0 um, full width     y = 29.50 + 50.4 k
VDD         TopMetal1  27 straps, 3.0 um, full height    x = 54.54 + 50.4 k
VSS         TopMetal1  27 straps, 3.0 um, full height    x = 29.34 + 50.4 k
VSS         TopMetal1  1 segment, 3.0 x 122.2 um         x = 446.84, beside D
VDD         both       ring, 5.0 um                      1.74 um inside the west and
                                                         east edges, 2.40 um inside the
                                                         south and north edges
VSS         both       ring, 5.0 um                      8.74 um inside the west and
                                                         east edges, 9.40 um inside the
                                                         south and north edges
==========  =========  ================================  =============================

A TopMetal2 strap runs from x = 1.74 to 1,384.98 um, and a TopMetal1 strap
from y = 2.40 to 2,310.96 um. TopMetal2 is the kit's top metal. The
chip's grid therefore joins the block on the same layers, by carrying its
TopMetal2 straps onto the block's straps or by joining the ring.

Inside the block, TopMetal1 drops onto each tile's supply pins, which are
17 VDD and 17 VSS Metal5 straps of 1.8 um at a 45.36 um pitch, and onto
Metal5 straps of 2.0 um every 10 um over each SRAM, which join the SRAM's
Metal4 supply pins.

The sign-off of the release 1.3 run gives 125.09 mW at the typical corner
for the bench's workload run, with each tile counted at the 23.24 mW of
its own run. That is about 104 mA at 1.2 V. Release 1.2 gave 125.22 mW.

4.2 Static drop
---------------

The requirement is 3% per rail for the block, shared as 1.5% in the tile
and 1.5% in the top (Bulldog-VAR velocity-acceleration fold resolver,
section 6.3). The chip's own drop to the block's pins is not part of that
limit and is budgeted on top of it. The following table gives each rail's
static drop at each level, at the typical corner with the workload's
activity and ideal supplies on the pins named.

=====================  ===============================  ============  ============  ======
Level                  Fed at                           VDD           VSS           Limit
=====================  ===============================  ============  ============  ======
resolver_tile          17 Metal5 pins per net           0.098%        0.097%        1.5%
                                                        (1.18 mV)     (1.17 mV)
bulldog_var            47 TopMetal2 pins per net        0.136%        0.145%        1.5%
                                                        (1.63 mV)     (1.75 mV)
Block, both levels                                      0.234%        0.242%        3%
=====================  ===============================  ============  ============  ======

Both levels' figures come from the sign-offs of the release 1.3 run. The
top's worst VSS drop lies in u_tile3 and its worst VDD drop in u_tile1,
both at the tiles' pins. The top's figure holds every
TopMetal2 pin shape at the supply. A chip that feeds the straps only at
their ends adds the drop along them to its own budget.

5 Clocks
========

5.1 Clocks and modes
--------------------

The block has two clock ports and generates no clock. The following table
gives them.

============  ==========  ===========  ==========================================
Clock         Frequency   SDC period   Use
============  ==========  ===========  ==========================================
clk_core      133 MHz     7.519 ns     core domain, the tiles and the SRAMs
clk_fab       100 MHz     10.0 ns      FIFO read side and the m_axis register
scan shift    25 MHz      40.0 ns      carried by both clock ports in mode shift
============  ==========  ===========  ==========================================

clk_core and clk_fab are asynchronous and may come from unrelated sources.
Either clock may run slower than rated, with each reset then held low for
at least four periods of the slower clock. Every path between them ends on
a two-flop synchronizer, on a reset pin cleared by the FIFO flush, or on
the m_axis register behind the FIFO's read multiplexer, and each is bounded
to 7.519 ns without clock latency. The 84 functional clock gates inside the
block (sg13g2_slgcp_1, 36 in the top and 12 in each tile) are all on
clk_core, and the 140 idle spare clock gates (section 12) hang on leaves of
either clock.

5.2 Insertion delay
-------------------

The port budgets of section 6 count from the mean clock arrival at the
block's registers, so the chip's tree must reach each clock port earlier
than its own registers by that mean. The following table gives the
insertion from each clock port at each corner, with the 5% derates of the
constraints (early arrivals at 0.95, late at 1.05), in ns.

=========================  =====  ===============  ===============  ===============
Sinks                      Pins   slow             typ              fast
                                  early to late    early to late    early to late
=========================  =====  ===============  ===============  ===============
clk_core, top registers    2,671  2.142 to 3.000   1.331 to 1.907   0.893 to 1.329
clk_core, tile registers   7,060  2.057 to 2.615   1.308 to 1.677   0.891 to 1.158
clk_core, SRAM clock pins  9      2.256 to 2.728   1.411 to 1.704   0.954 to 1.145
clk_fab, registers         82     0.440 to 0.499   0.277 to 0.318   0.186 to 0.218
clk_core, mean arrival            2.550            1.598            1.077
clk_fab, mean arrival             0.469            0.297            0.201
=========================  =====  ===============  ===============  ===============

The arrivals were measured in OpenSTA sessions, one corner each, on
netlists written from the final databases of the release 1.3 run, read
flat with the cell Liberty that sign-off reads (the release 1.4 run; the
top's figures equal release 1.3's but for the latest clk_fab arrival at
slow, 0.498 ns before). The top takes the flow's
extraction of its final database (capacitance times 1.12 at slow and 0.88
at fast) and each tile its sign-off parasitics. The mean arrivals are those
that the constraints compute in the sessions of section 6.2. Each is the
mean, over the top's registers, of the midpoint between early and late,
which is how the constraints pick the reference register of every port
budget. The tree is the same in mode shift, since the clock gates are then
open.

Timed by the tile's Liberty view instead of flat, in the sessions of
section 6.2, the tile registers read 2.071 to 2.498 ns at slow. The
clock reaches the tiles' clock pins at 1.032 to 1.163 ns, and the view
adds its clock tree path, a scalar of 1.039 to 1.335 ns at slow
that does not follow the slew at the tile's clock pin. The flat figures
above are the ones to balance against.

6 Port timing
=============

6.1 Contract
------------

Every budget is the delay outside the block, against the mean clock
arrival of section 5.2, and an sg13g2_buf_4 drives every input while every
output drives 20 fF. Setup uncertainty is 0.226 ns on clk_core, 0.3 ns on
clk_fab and 1.2 ns in mode shift, and hold uncertainty is 50 ps. The
following table gives the budgets of mode func, which holds scan_en and
test_mode at 0.

===================================  =========  ====  ===========  ===========
Ports                                Clock      Dir   Outside max  Outside min
===================================  =========  ====  ===========  ===========
s_axis_tdata, tvalid, tlast, tuser   clk_core   in    4.9 ns       0.0 ns
s_axis_tready                        clk_core   out   4.9 ns       0.0 ns
m_axis_tready                        clk_fab    in    4.5 ns       0.0 ns
m_axis_tdata, tvalid, tlast          clk_fab    out   4.5 ns       0.0 ns
rst_core_n                           clk_core   in    3.0 ns       0.0 ns
rst_fab_n                            clk_fab    in    3.0 ns       0.0 ns
scan_in[41:0], scan_out[41:0]        clk_core   both  3.0 ns       0.0 ns
scan_in[42], scan_out[42]            clk_fab    both  3.0 ns       0.0 ns
scan_en, test_mode                   both       in    3.0 ns       0.0 ns
===================================  =========  ====  ===========  ===========

In mode shift both clocks have the 40 ns period, scan_en and test_mode are
held at 1, and every port, the streams included, has the 3.0 ns budget
against its clock. The derivation of the stream budgets is given in the
specification (Bulldog-VAR velocity-acceleration fold resolver, section
5.1).

6.2 Measured slack
------------------

The following table gives the worst port-path slack of the release 1.4
run in mode func, timed as sign-off times it, by the tile's views, with
the flow's extraction of its final top (capacitance times 1.12 at slow and 0.88 at fast)
and the cell Liberty that sign-off reads. Each corner has a session of its
own, with the project's constraints read afresh. Setup is at slow and
hold at fast, where each is worst.

============================  =============  ===========  =======================================
Ports                         Setup (slow)   Hold (fast)  Worst setup path
============================  =============  ===========  =======================================
s_axis inputs                 +0.642 ns      +0.279 ns    s_axis_tuser to its pin register
s_axis_tready                 +1.262 ns      +0.356 ns    from its register
m_axis_tready                 +2.443 ns      +0.190 ns    to the m_axis register
m_axis outputs                +4.393 ns      +0.162 ns    from the parity flop to
                                                          m_axis_tdata[61]
rst_core_n                    +3.132 ns      +0.172 ns    recovery and removal at the core
                                                          reset synchronizer
rst_fab_n                     +5.991 ns      +0.139 ns    recovery and removal at the fab
                                                          reset synchronizer
scan_in                       +1.419 ns      +0.155 ns    scan_in[14] to u_tile1
scan_out                      +0.799 ns      +0.258 ns    u_tile1 to scan_out[8]
============================  =============  ===========  =======================================

The ECO stage puts a diode beside each input pin and repairs setup to
0.1 ns. For its hold repair alone it lowers the minimum input delay of the
snapshot inputs by 80 ps, because routing takes up to 50 ps from those
paths, and it restores the delay afterwards. The hold slack above is
therefore against the constraints' own minimum of 0.0 ns.

The parity flop stands 215.7 um from its pin (section 2.1), so
m_axis_tdata[61] is now the worst m_axis output, at +4.393 ns against
+4.418 ns for m_axis_tlast in release 1.3. The other rows equal release
1.3's.

The worst setup path of the release 1.4 top, as of release 1.3, lies inside the block, at
+0.306 ns from u_reduction/cycles_left[5] to the s_axis_tready register,
and the worst hold path ends on A_DIN[12] of SRAM s2 at +0.100 ns. Of the
ports, the s_axis inputs have the least setup margin, and each now runs
from its pin in its own row of the gap beside D to its pin register
(specification, section 6.2). With the kit's cell Liberty (revision
0.1.4, section 10) instead, the s_axis inputs give +0.584 ns setup and
+0.244 ns hold, and s_axis_tready gives +1.270 ns setup and +0.359 ns
hold.

In mode shift the worst port setup slack is +26.1 ns (rst_core_n through
the test-mode bypass to the m_axis register) and the hold slacks equal
those of mode func. No path starts at scan_en or test_mode in either mode,
since each mode holds both constant.

7 Resets
========

Each reset port is active low, asserted asynchronously and released
through a two-flop synchronizer in its own domain. The following table
gives what each does (Bulldog-VAR velocity-acceleration fold resolver,
section 3.3, and Bulldog-VAR interface, section 6).

==========  ==========  ===========  ==================================================
Reset       Domain      Minimum low  Alone, it
==========  ==========  ===========  ==================================================
rst_core_n  clk_core    40 ns        clears the ingest, buffer, feeder, tiles,
                                     reduction and configuration. s_axis_tready is 0
                                     while it is low and rises at the third rising
                                     clk_core edge after rst_core_n rises (the fourth
                                     when the release falls in the synchronizer's
                                     setup window). The word
                                     in the m_axis register stays offered, up to
                                     three more words may leave the FIFO before the
                                     fab side holds, and the rest of the FIFO is lost.
                                     The next counted word has bit 62 set.
rst_fab_n   clk_fab     40 ns        clears the m_axis register and the FIFO, and
                                     m_axis_tvalid falls with it. The core goes on
                                     taking packets, and the feeder stops while the
                                     core side holds. Results that complete then are
                                     discarded, and the feeder resumes at the next
                                     buffered detection.
==========  ==========  ===========  ==================================================

Both clocks must run while either reset is low, because each reset reaches
the other domain only through that domain's synchronizer, and the FIFO is
cleared only once both sides hold. Outside reset either clock may stop.
The minimum of 40 ns is derived from those edges at the rated clocks in
the specification (section 3.3), and section 5.1 gives it for slower
clocks.

At power-up rst_core_n must go low before rst_fab_n is released. A core
that was never reset otherwise writes words into the FIFO once the fab
reset ends, and they leave on m_axis as words that no input produced. A
core reset first, or overlapping resets, are clean. After that, both
resets may be asserted together, in either order and overlapping in any
way.

The release may be asynchronous in mode func. The 3.0 ns budget on each
reset port serves mode shift, where test_mode passes the raw ports to every
reset pin.

8 Scan
======

The block has 43 scan chains on the ports scan_in[k] and scan_out[k],
each within one clock domain, so no lockup latch is needed. The following
table gives them, as traced through buffers and inverters from each
scan_in port in the final netlists of the release 1.3 run.

==========  ==============  ==========  ==========================================
Chains k    Domain          Length      Contents
==========  ==============  ==========  ==========================================
0 to 7      clk_core        218 to 222  u_tile0 chains 0 to 7
8 to 15     clk_core        218 to 222  u_tile1 chains 0 to 7
16 to 23    clk_core        218 to 222  u_tile2 chains 0 to 7
24 to 31    clk_core        218 to 222  u_tile3 chains 0 to 7
32 to 41    clk_core        265 to 273  the top's clk_core registers
42          clk_fab         82          the top's clk_fab registers
==========  ==============  ==========  ==========================================

Each spare flop sits in a chain of its domain just ahead of the chained
flop nearest to it (section 12). The chains hold 9,813 scan cells. The
longest has 273, and a load takes 273 shift cycles.
Shift runs at 25 MHz on both clock ports, with scan_en and test_mode at 1,
and rst_core_n and rst_fab_n held high, since test mode passes them
straight to every reset pin. In mode func scan_en and test_mode must be 0.
scan_en also drives the test enable of every clock gate.

Neither sign-off mode times a change of scan_en or test_mode. Measured on
the release 1.3 run flat with the routed tiles, from the port with the
driving cell and derates of the constraints, scan_en reaches every scan
enable pin of the scan cells and clock gates within 9.554 ns at slow
(9.020 ns to the tiles' flops) and 3.376 ns at fast. test_mode reaches
every reset pin that it switches within 6.336 ns at slow and 2.416 ns at
fast. These are 9,414 of the 9,813 reset pins, and the other 399 are tied
off (the spare flops' among them). A change of
either must come at least that long, plus the chip's own delay to the
port, before the next active clock edge.

9 Hand-off views
================

``make release`` writes the hand-off folder of release 1.3,
``build/handoff``, with the views of both levels from that run's final
layouts.
The following table lists its views with the corner and mode each comes
from.

=======================  =============  ========================================================
View                     Levels         Corner and mode
=======================  =============  ========================================================
GDS                      top, tile      final layout, each shape once and the dates zero.
                                        The top's GDS has the tiles and the SRAMs merged.
LEF abstract             top, tile      from the routed database, no corner
Liberty                  top, tile      one view each for slow (slow_1p08V_125C, max RC), typ
                                        (typ_1p20V_25C, nominal RC) and fast (fast_1p32V_m40C,
                                        min RC, SRAM at -55 C), each written in a session of
                                        its own, at the func periods with test_mode at 0 and
                                        scan_en free
Netlist                  top, tile      final, once with the physical cells (for LVS) and
                                        once without (for simulation)
SPEF                     top, tile      one per extraction corner (max RC, nominal and min RC)
SDC                      top, tile      modes func and shift
Manifest                 all            every file with its size, SHA-256 and date fields,
                                        and the commit
=======================  =============  ========================================================

Each Liberty view is written from an SDC without set_driving_cell, whose
delay the abstract writer would otherwise count into every arc. The
kit's extraction rules are nominal only, and the max and min RC corners
take their capacitance times 1.12 and 0.88, as sign-off does.
The text views among these are also committed in ``views/``, and those
of release 1.2 stay in ``views/release_1_2/``.

The stock GDS merge adds the tile's copies of the standard cells and vias
to the kit's own, which doubles their shapes. ``eco_gds`` (top) and
``final_gds`` (tile) write the final GDS again from the stock one with
each shape once and zero dates, and an XOR of every layer must find no
difference between the two. Only the SPEF files then carry a date, in
their ``*DATE`` header line, which is left as sign-off's extraction wrote
it.

10 Cell Liberty revision
========================

Sign-off, the flow and the views time the cells with the flow platform's
copy of the SG13G2 standard-cell Liberty
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``), revision 0.1.3. The kit itself
ships revision 0.1.4, whose pin capacitances, tables and some arcs differ.
The ECO stage repairs at both revisions (corners slow_kit and fast_kit
beside slow and fast), and the release run's flat timing times both
levels' final netlists with each. The following table gives the worst
slack of every path, in modes func and shift.

==============================  ========  ==================  =====================
Netlist and parasitics          Revision  Setup, slow         Hold, fast
==============================  ========  ==================  =====================
resolver_tile, release 1.3      0.1.3     +0.807              +0.038
resolver_tile, release 1.3      0.1.4     +0.723              +0.017
bulldog_var, release 1.3        0.1.3     +0.306              +0.058
bulldog_var, release 1.3        0.1.4     +0.103              +0.031
==============================  ========  ==================  =====================

These are the flat timing sessions of the release 1.3 run, with the
tiles' contents and the top's sign-off parasitics. Tile to spine, the top
gives +1.739 and +0.180 ns of setup and hold slack with 0.1.3, and
+1.598 and +0.144 ns with 0.1.4. The top's worst flat hold, with either
revision, lies on a tile's own scan-data input
(g_group[1].g_lane[11].u_lane.offset_select[1]). The ECO stage's own
report of the final top gives +0.103 ns setup and +0.063 ns hold with
0.1.4 over its paths by the tiles' views. The top of release 1.1 gave
+0.151 ns setup and +0.043 ns hold with 0.1.4 (Release 1.1 run, section
Verdicts), and that of release 1.2 +0.149 ns and +0.016 ns.

11 Known limitations
====================

The following table lists what the records show to be unchecked or
approximate, with what it means for the chip.

==================================  ========================================================
Item                                Limitation
==================================  ========================================================
SRAM fast corner                    The kit gives the SRAM's fast Liberty at -55 C only, and
                                    the fast corner pairs it with the cells at -40 C.
Antennas at the tile edge           The tile's abstract carries no antenna values, and the
                                    top's antenna check leaves the tiles' inputs out. The
                                    top places a diode beside every tile pin, and a stricter
                                    form of the kit's antenna deck passes on the merged GDS
                                    of run f1eco5. Its largest ratio, 193.34 of 200, lies
                                    inside u_tile0 and is the tile's own.
Antennas at the block edge          Each input port except clk_core and clk_fab has a
                                    diode beside its pin. The chip's wiring to the clock
                                    ports counts against the gate of the first clock
                                    buffer, which has none.
Tile clock view                     The tile's view gives a scalar clock tree path. By
                                    the view, the latest tile register clock arrives
                                    0.17 ns earlier than flat at slow (section 5.2). The
                                    flat timing check covers the difference.
Scan controls                       A change of scan_en or test_mode is not timed, and
                                    capture is not simulated (section 8).
Static drop                         Static only, at the typical corner, with the workload's
                                    activity and ideal supplies. Glitch power and dynamic
                                    drop are not included.
Density                             Neither level has fill, and the kit's density rules fail
                                    at both in the release 1.4 run. In the tile Metal1 to
                                    Metal5 cover 30.2%, 11.8%, 15.9%, 17.3% and 7.4% against
                                    35% (M1.j to M5.j), and it draws no TopMetal1 or
                                    TopMetal2 (TM1.c, TM2.c). In the top Activ covers 32.9%
                                    against 35% (AFil.g), Metal1 to Metal5 27.6% to 7.9%
                                    against 35%, TopMetal1 and TopMetal2 13.1% and 16.4%
                                    against 25%, and every 800 um window on Metal2 to Metal5
                                    reads 5.2% to 23.6% against 25% (M2Fil.h to M5Fil.h).
                                    The chip's fill step must fill the merged block, inside
                                    its whole outline, on Activ, Metal1 to Metal5, TopMetal1
                                    and TopMetal2.
Detection rate                      A detection takes 86 cycles of clk_core against the
                                    requirement's 1,024/12 = 85.33. A source that offers
                                    detections faster than one in 86 cycles fills the
                                    buffer and is held by s_axis_tready (specification,
                                    section 4.7).
Black boxes                         The top's DRC and LVS treat the tiles and the SRAMs as
                                    black boxes. Each tile passed its own run, and the SRAM
                                    is the kit's.
Crossings                           The crossings check is structural. Gray coding and the
                                    data's stability are held by the bench.
Liberty revision                    Sign-off reads revision 0.1.3. Revision 0.1.4 is
                                    timed flat in the release run (section 10).
==================================  ========================================================

12 Spare cells
==============

From release 1.3 both levels carry groups of spare cells, so that a small
fix to the logic can be made by a change of the signal layers alone,
without moving or adding a cell. The spares serve no function until a fix
uses them, and they are part of the signed-off layout, its netlist and
its views. Their kinds, ties and rules are given in the specification
(Bulldog-VAR velocity-acceleration fold resolver, section 11).

12.1 Where they stand
---------------------

Each group stands in one row at the free place nearest the middle of a
grid cell, and only where at least 16 chained flops lie within 100 um of
it at global placement. No group stands in the gaps beside D, in the
channels between the tiles of a column or on a macro. The following table
gives the groups of each level in development run d9, whose layout the
release 1.3 run rebuilds.

==============  =========  ===========  ======  =====================================
Level           Grid       Pitch (um)   Groups  Where
==============  =========  ===========  ======  =====================================
resolver_tile   4 x 7      120.60 x     27      over the whole core but one grid
                           110.16               cell (x 131 to 251, y 232 to 342 um)
bulldog_var     8 x 12     168.78 x     32      SRAM channels, along the ingest, the
                           189.63               central column and two columns of
                                                the spine
==============  =========  ===========  ======  =====================================

In the tile every logic cell lies within 143 um of a spare of every kind.
At the top 99.1% of the logic cells do within 200 um; the rest stand at
the west end of the channel of S0 and S1, beside S1 and S2 in the central
column and in the channel of S4 and S5. The spare check writes the
distance of every row to the nearest spare of each kind, and the insertion
record (``spare_groups.txt`` among each level's reports) gives every
spare cell with its master, place and orientation.

12.2 What they are
------------------

A group holds 16 cells in one row, 58.56 um wide: two sg13g2_inv_2, two
sg13g2_buf_2, two sg13g2_nand2_1, one each of sg13g2_nand3_1,
sg13g2_nor2_1, sg13g2_a21oi_1, sg13g2_xor2_1 and sg13g2_mux2_1, one
sg13g2_slgcp_1 clock gate, one sg13g2_sdfrbpq_1 scan flop with reset, and
three tie cells. Every input is tied through the group's own tie cells,
and every output is open, except as follows.

=========  ====================================================================
Cell       Connections
=========  ====================================================================
flop       CLK on a leaf of its domain's tree (in the tile on the tree as a
           register sink, at the top joined to a leaf after the tree), SCE on
           scan_en, SCD and Q in a scan chain of its domain, D tied low,
           RESET_B tied high
gate       CLK on a leaf of its domain's tree, SCE on scan_en, GATE tied high,
           GCLK open
=========  ====================================================================

The spare flops are clocked in every cycle and shifted with their chains,
so sign-off times them and the scan shift simulation passes through them.
The 140 spare gates take about 0.42 mW at typical, and the spare flops'
clock pins about as much again (specification, section 11.1).

12.3 Names
----------

Each spare cell is named ``spare_<column>_<row>_<kind>_<n>``, with columns
counted from the west and rows from the south of the core, both from 0
(for example ``spare_4_6_nand2_1`` at the top). The tie nets are named
``spare_<column>_<row>_<tie>_net`` and the net from a spare flop to the
next chained flop ``spare_<column>_<row>_scan``. Every spare cell is FIRM
in the database and FIXED in the DEF, and carries dont_touch except the
gate and the flop.

12.4 Use in a metal-only change
-------------------------------

A fix cuts a spare's input from its tie net and connects it, and connects
the spare's output, on the signal layers only (Metal1 to Metal4 in the
tile, Metal1 to Metal5 at the top). A fix that needs a register with a
load enable uses the group's gate: the flop's CLK moves to GCLK, the
gate's CLK to the flop's former leaf, and GATE to the enable. A reset
joins the domain's reset net after the test_mode multiplexer, never the
synchronizer's output. The change names the spares it uses in the
[frozen] exceptions of its own sign-off configuration, keeps the base
layers, and is signed off again with the RTL change that it implements.
A tile change also reruns the top's sign-off and flat timing with the new
tile views.

Release 1.4 is the first such change. It used three cells of the clk_fab
group at grid cell 3,11 (specification, section 12): spare_3_11_flop_0
holds the frame parity on its own leaf of the ungated clk_fab tree, with
RESET_B on the m_axis register's reset after the test_mode multiplexer
and its place in its scan chain kept; spare_3_11_nor2_0 takes the inverted
load and the inverted bit 62 of the FIFO word; and spare_3_11_xor2_0
inverts the parity when both are on. The group's clock gate stayed idle,
since the flop is a port register. The input of output172, the buffer of
port m_axis_tdata[61], moved to the parity flop. Ten nets were routed
again and every other wire and via stayed as release 1.3 had it. The
tile was not changed.

Appendix A Pin positions
========================

The following tables give every signal pin of the release 1.4 top of
development run p1 in order along its edge, by the position of its centre
in um from the die origin (x on the south and north edges, y on the west
edge). They are generated by ``scripts/pin_map.py`` from the run's final
database. Every pin stands where release 1.2 (run e5) has it in its LEF
abstract.

A.1 South edge
--------------

========  ================  ========  ================  ========  ================
Position  Port              Position  Port              Position  Port
========  ================  ========  ================  ========  ================
443.04    clk_core          467.04    s_axis_tdata[23]  922.08    s_axis_tdata[45]
444.96    s_axis_tdata[0]   468.00    s_axis_tdata[24]  923.04    s_axis_tdata[46]
445.92    s_axis_tdata[1]   468.96    s_axis_tdata[25]  924.00    s_axis_tdata[47]
446.88    s_axis_tdata[2]   469.92    s_axis_tdata[26]  924.96    s_axis_tdata[48]
447.84    s_axis_tdata[3]   470.88    s_axis_tdata[27]  925.92    s_axis_tdata[49]
448.80    s_axis_tdata[4]   471.84    s_axis_tdata[28]  926.88    s_axis_tdata[50]
449.76    s_axis_tdata[5]   472.80    s_axis_tdata[29]  927.84    s_axis_tdata[51]
450.72    s_axis_tdata[6]   473.76    s_axis_tdata[30]  928.80    s_axis_tdata[52]
451.68    s_axis_tdata[7]   474.72    s_axis_tdata[31]  929.76    s_axis_tdata[53]
452.64    s_axis_tdata[8]   475.68    s_axis_tvalid     930.72    s_axis_tdata[54]
453.60    s_axis_tdata[9]   476.64    s_axis_tuser      931.68    s_axis_tdata[55]
454.56    s_axis_tdata[10]  909.60    s_axis_tdata[32]  932.64    s_axis_tdata[56]
455.52    s_axis_tdata[11]  910.56    s_axis_tdata[33]  933.60    s_axis_tdata[57]
456.48    s_axis_tdata[12]  911.52    s_axis_tdata[34]  934.56    s_axis_tdata[58]
457.44    s_axis_tdata[13]  912.48    s_axis_tdata[35]  935.52    s_axis_tdata[59]
458.40    s_axis_tdata[14]  913.44    s_axis_tdata[36]  936.48    s_axis_tdata[60]
459.36    s_axis_tdata[15]  914.40    s_axis_tdata[37]  937.44    s_axis_tdata[61]
460.32    s_axis_tdata[16]  915.36    s_axis_tdata[38]  938.40    s_axis_tdata[62]
461.28    s_axis_tdata[17]  916.32    s_axis_tdata[39]  939.36    s_axis_tdata[63]
462.24    s_axis_tdata[18]  917.28    s_axis_tdata[40]  940.32    s_axis_tlast
463.20    s_axis_tdata[19]  918.24    s_axis_tdata[41]  941.28    s_axis_tready
464.16    s_axis_tdata[20]  919.20    s_axis_tdata[42]  943.20    rst_core_n
465.12    s_axis_tdata[21]  920.16    s_axis_tdata[43]
466.08    s_axis_tdata[22]  921.12    s_axis_tdata[44]
========  ================  ========  ================  ========  ================

A.2 North edge
--------------

========  ================  ========  ================  ========  ================
Position  Port              Position  Port              Position  Port
========  ================  ========  ================  ========  ================
660.00    clk_fab           683.04    m_axis_tdata[22]  705.12    m_axis_tdata[45]
661.92    m_axis_tdata[0]   684.00    m_axis_tdata[23]  706.08    m_axis_tdata[46]
662.88    m_axis_tdata[1]   684.96    m_axis_tdata[24]  707.04    m_axis_tdata[47]
663.84    m_axis_tdata[2]   685.92    m_axis_tdata[25]  708.00    m_axis_tdata[48]
664.80    m_axis_tdata[3]   686.88    m_axis_tdata[26]  708.96    m_axis_tdata[49]
665.76    m_axis_tdata[4]   687.84    m_axis_tdata[27]  709.92    m_axis_tdata[50]
666.72    m_axis_tdata[5]   688.80    m_axis_tdata[28]  710.88    m_axis_tdata[51]
667.68    m_axis_tdata[6]   689.76    m_axis_tdata[29]  711.84    m_axis_tdata[52]
668.64    m_axis_tdata[7]   690.72    m_axis_tdata[30]  712.80    m_axis_tdata[53]
669.60    m_axis_tdata[8]   691.68    m_axis_tdata[31]  713.76    m_axis_tdata[54]
670.56    m_axis_tdata[9]   692.64    m_axis_tdata[32]  714.72    m_axis_tdata[55]
671.52    m_axis_tdata[10]  693.60    m_axis_tdata[33]  715.68    m_axis_tdata[56]
672.48    m_axis_tdata[11]  694.56    m_axis_tdata[34]  716.64    m_axis_tdata[57]
673.44    m_axis_tdata[12]  695.52    m_axis_tdata[35]  717.60    m_axis_tdata[58]
674.40    m_axis_tdata[13]  696.48    m_axis_tdata[36]  718.56    m_axis_tdata[59]
675.36    m_axis_tdata[14]  697.44    m_axis_tdata[37]  719.52    m_axis_tdata[60]
676.32    m_axis_tdata[15]  698.40    m_axis_tdata[38]  720.48    m_axis_tdata[61]
677.28    m_axis_tdata[16]  699.36    m_axis_tdata[39]  721.44    m_axis_tdata[62]
678.24    m_axis_tdata[17]  700.32    m_axis_tdata[40]  722.40    m_axis_tdata[63]
679.20    m_axis_tdata[18]  701.28    m_axis_tdata[41]  723.36    m_axis_tvalid
680.16    m_axis_tdata[19]  702.24    m_axis_tdata[42]  724.32    m_axis_tlast
681.12    m_axis_tdata[20]  703.20    m_axis_tdata[43]  725.28    m_axis_tready
682.08    m_axis_tdata[21]  704.16    m_axis_tdata[44]  727.20    rst_fab_n
========  ================  ========  ================  ========  ================

A.3 West edge
-------------

========  ============  ========  ============  ========  ============
Position  Port          Position  Port          Position  Port
========  ============  ========  ============  ========  ============
20.58     scan_in[32]   622.02    scan_in[30]   647.22    scan_out[30]
143.22    scan_out[34]  622.86    scan_in[27]   648.06    scan_in[29]
144.06    scan_out[41]  623.70    scan_in[17]   648.90    scan_out[27]
144.90    scan_out[37]  624.54    scan_in[18]   649.74    scan_in[23]
145.74    scan_in[33]   625.38    scan_in[14]   650.58    scan_out[23]
146.58    scan_in[34]   626.22    scan_in[10]   651.42    scan_in[7]
147.42    scan_in[40]   627.06    scan_out[6]   652.26    scan_out[1]
148.26    scan_in[39]   627.90    scan_out[3]   653.10    scan_in[12]
149.10    scan_in[35]   628.74    scan_out[29]  653.94    scan_out[16]
149.94    scan_out[32]  629.58    scan_out[25]  654.78    scan_out[14]
150.78    scan_in[37]   630.42    scan_out[21]  655.62    scan_out[42]
151.62    scan_out[33]  631.26    scan_out[18]  656.46    scan_in[15]
152.46    scan_in[41]   632.10    scan_out[15]  657.30    scan_in[9]
153.30    scan_in[38]   632.94    scan_out[12]  658.14    scan_in[20]
155.82    scan_in[36]   633.78    scan_out[0]   658.98    scan_out[7]
157.50    scan_out[38]  634.62    test_mode     659.82    scan_out[19]
158.34    scan_out[36]  635.46    scan_in[6]    660.66    scan_out[11]
165.06    scan_out[40]  636.30    scan_in[3]    661.50    scan_out[13]
165.90    scan_out[39]  637.14    scan_in[2]    662.34    scan_out[31]
265.86    scan_in[42]   637.98    scan_out[5]   663.18    scan_in[11]
333.90    scan_out[35]  638.82    scan_in[24]   664.02    scan_out[20]
614.46    scan_en       639.66    scan_in[21]   664.86    scan_in[4]
615.30    scan_in[0]    640.50    scan_in[19]   665.70    scan_in[1]
616.14    scan_in[31]   641.34    scan_in[16]   666.54    scan_in[28]
616.98    scan_out[8]   642.18    scan_in[13]   667.38    scan_out[26]
617.82    scan_out[10]  643.02    scan_out[17]  668.22    scan_out[9]
618.66    scan_in[22]   643.86    scan_in[26]   669.06    scan_in[8]
619.50    scan_out[4]   644.70    scan_out[2]   669.90    scan_out[24]
620.34    scan_out[28]  645.54    scan_in[25]
621.18    scan_out[22]  646.38    scan_in[5]
========  ============  ========  ============  ========  ============

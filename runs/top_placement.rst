.. ===========================================================================
.. top_placement.rst
.. Placed bulldog_var: outline, utilization, timing and congestion
.. ===========================================================================

========================
bulldog_var placement
========================

Run
===

The RTL is that of commit 11d3578, with ``LANES`` = 12. The tile is placed
as an abstract written from the tile's own placed database of the same
commit (``make tile_views``), one Liberty view per corner, each corner in a
session of its own and from the tile's SDC without its driving cell. The
top then went through synthesis, floorplan, scan swap, global placement,
scan stitching, pin placement, timing-driven global placement, repair and
detailed placement with ``make place RTL_COMMIT=11d3578`` in
``flow/bulldog_var``, on eight pinned cores, with the slow and fast corners
loaded. Timing comes from ``make timing``, which reads the SDC afresh, and
the pictures and the congestion from ``make views``.

Outline
=======

``flow/bulldog_var/geometry.tcl`` derives the outline from the tile's LEF
(502.56 x 793.80 um) and the SRAM's (416.64 x 118.78 um). The bottom row of
three SRAMs with a 50 um gap on each side of D is wider than the two tile
columns with the spine, so it sets the core width, and the tiles stand
centred on the spine with the strips outside them blocked.

=======================  ==================================================
Item                     Value
=======================  ==================================================
Tile row                 2 x 502.56 + 2 x 20 + 250 = 1,295.12 um
SRAM row                 3 x 416.64 + 2 x 50 = 1,349.92 um
SRAM stack               4 x 118.78 + 2 x 80 (pin channels) + 10 = 645.12 um
Core                     1,350.24 x 2,275.56 um, on the site and row grid
Die                      1,386.72 x 2,313.36 um, with an 18.24 um (x) and
                         18.9 um (y) margin for the supply ring
Tile channels            18.90 um between the tiles of a column, 289.44 um
                         between the columns (spine and two channels)
Gaps beside D            49.92 um (west) and 50.40 um (east)
Keep-outs                10 um around the tiles, 5 um around the SRAMs
Grid                     TopMetal1 3.0 um and TopMetal2 4.0 um straps at
                         50.4 um, Metal5 straps every 10 um over each SRAM;
                         ``check_power_grid`` finds VDD and VSS connected
=======================  ==================================================

``make check`` (the top section of ``scripts/check_floorplan.py``) passes
all eight of its items on the placed database: layers, supply pins, macro
orientation, SRAM pin channels, keep-outs, tile channels, the gaps beside D
and the pin sides.

Utilization and timing
======================

The following table gives the placed figures at the slow corner.

================================  =========================================
Figure                            Value
================================  =========================================
Standard cells placed             24,898 (2,982 sequential), 380,458 um2
Utilization, as the flow reports  ``Design area 2421583 um^2 79%
                                  utilization.`` (macros included)
Utilization of the rows           38.7% (36.9% of the core less the macros)
Setup WNS and TNS                 ``wns max 0.000``, ``tns max 0.000``
Worst setup slack                 ``worst slack max 0.848``
Worst hold slack (ideal clocks)   ``worst slack min -0.546``
================================  =========================================

The five worst clk_core endpoints are the x and y registers of the CORDIC
units (slack 0.848 to 0.963 ns). The worst crossing path, into the fab
hold synchronizer, has 4.59 ns to spare against its 7.519 ns bound, and
the worst clk_fab endpoint, an m_axis register behind the FIFO read
multiplexer, 2.04 ns. Hold is repaired after the clock tree, so the
placed hold figure is not a result. Two SRAM inputs (A_MEN of S2 and S3)
sit at their 0.6 ns slew limit, and the tile view's output arcs carry no
clock latency yet, since they come from a tile without its tree.

A first placement, with the scan ports timed at the core period, had a
placed WNS of -0.683 ns (TNS -114.5 ns). Every failing path ran from
scan_en to the SCE pins: after the 3.0 ns port budget, repair had built the
enable's tree to its 3,000 loads as a chain of eleven buffers, nine of
them sg13g2_buf_1 or sg13g2_buf_2 (4.5 ns), and the scan flop's SCE setup
is 0.43 ns.
Neither sign-off mode has that path at 7.519 ns (func holds scan_en low,
and shift runs at 40 ns), so the SDC now times the scan ports at the shift
period in the flow, and the run above met setup.

Congestion
==========

A global route of the placed top, with the flow's layer adjustments, left
10 cells of 7.2 um over capacity, each by one track. None lies in the
central column. Five are at the east end of the upper west pin channel
(between S2 and S3), where the channel opens onto the column beside CORDIC
unit 3, and five are on the west edge, where the scan and test pins enter
beside the west stack.

``runs/bulldog_var_congestion.png`` shows the central column, from the
south edge to the middle of the spine, with each routing cell coloured by
the demand of the route guides over the adjusted tracks of the worse
direction: light blue below 50%, blue to 70%, yellow to 85%, orange to 100%
and red above. By this measure 364 of the 10,370 cells are full, against
the router's 10, so the picture ranks the crowding rather than measuring
it. Demand is highest at the top of the
picture, where the lane sums of all four tiles meet the R1 and R2 adders,
and along the west and east edges of the lower column, at the mouths of
the SRAM pin channels. The gaps beside D and the ingest above it stay
light.

``runs/bulldog_var_placed.png`` shows the placed top.

Early sign-off
==============

``make early`` (``signoff run signoff/bulldog_var.toml --early`` on the
placed database) gave ``SIGNOFF PARTIAL``: lock, exceptions (3 of 3),
constrained (19 of 19) and sdc (21 of 21) passed in the modes func and
shift, and placement was not applicable.

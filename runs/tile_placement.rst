.. ===========================================================================
.. tile_placement.rst
.. Placed resolver_tile: outline, utilization and slow-corner timing
.. ===========================================================================

==========================
resolver_tile placement
==========================

Run
===

The RTL is that of commit 11d3578, with ``LANES`` = 12. The run went through
synthesis, floorplan, scan swap, global placement, scan stitching, pin
placement, timing-driven global placement, repair and detailed placement
with ``make synth floorplan place RTL_COMMIT=11d3578`` in
``flow/resolver_tile``, on eight pinned cores, with the slow and fast
corners loaded. Timing comes from ``make timing``, which reads the SDC
afresh, with 5% derates on cells and nets and the clock uncertainty of the
specification (0.226 ns setup, 0.05 ns hold).

Outline
=======

The following table gives the outline.

=======================  ==============================================
Item                     Value
=======================  ==============================================
Die                      502.56 x 793.80 um (height / width 1.58)
Core                     482.40 x 771.12 um, 204 rows of 1,005 sites
Core area                371,988 um2
Cell area at floorplan   215,915 um2 after the scan swap, 58.0%
Cell area placed         227,894 um2, 61.3%, 14,994 cells
Pins                     273 on Metal3, east edge
Grid                     Metal4 pitch 43.68 um, Metal5 pitch 45.36 um,
                         straps 1.8 um, supply pins on Metal5
Scan                     8 chains of 217 or 218 flops on clk_core
=======================  ==============================================

Timing
======

The following table gives the placed timing at the slow corner (1.08 V,
125 C) and, for hold, the worst over both corners with ideal clocks.

===========================  ===========  ==========================================
Figure                       Value        Path
===========================  ===========  ==========================================
Setup WNS                    0.000 ns     no endpoint fails
Setup TNS                    0.000 ns
Worst setup slack            +0.692 ns    rst_core_n to an offset register's RESET_B
Worst port path              +1.278 ns    to lane_sum[172]
Worst register path          +2.068 ns    accumulator of lane 10 (residual[30])
Worst hold slack             +0.096 ns
===========================  ===========  ==========================================

The tool's own lines::

    Design area 227894 um^2 61% utilization.
    worst slack max 0.692
    worst slack min 0.096
    wns max 0.000
    tns max 0.000

Checks
======

``scripts/check_floorplan.py`` passes every item on this database, and
``flow/resolver_tile/ci_place.sh`` passes in 106 s. After the clock tree
(``make cts``), with the SDC read again, repair found no setup violation and
one hold violation on a scan data input, which one buffer mended.

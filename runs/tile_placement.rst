.. ===========================================================================
.. tile_placement.rst
.. Placed resolver_tile: outline, utilization and slow-corner timing
.. ===========================================================================

==========================
resolver_tile placement
==========================

Run
===

The RTL is that of commit 5d3dea7, whose tile files differ from 3ef47a4 in
comments only. The run went through synthesis, floorplan, scan swap, global
placement, scan stitching, pin placement, timing-driven global placement,
repair and detailed placement with ``make synth floorplan place
RTL_COMMIT=5d3dea7`` in ``flow/resolver_tile``, on eight pinned cores, with
the slow and fast corners loaded. Timing comes from ``make timing``, which
reads the SDC afresh, with 5% derates on cells and nets and the clock
uncertainty of the specification (0.226 ns setup, 0.05 ns hold).

Outline
=======

The following table gives the outline.

=======================  ==============================================
Item                     Value
=======================  ==============================================
Die                      568.80 x 899.64 um (height / width 1.58)
Core                     548.64 x 876.96 um, 232 rows of 1,143 sites
Core area                481,135 um2
Cell area at floorplan   279,316 um2 after the scan swap, 58.1%
Cell area placed         295,459 um2, 61.4%, 19,716 cells
Pins                     345 on Metal3, east edge
Grid                     Metal4 pitch 45.60 um, Metal5 pitch 45.78 um,
                         straps 1.8 um, supply pins on Metal5
Scan                     8 chains of 275 or 276 flops on clk_core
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
Worst setup slack            +0.568 ns    rst_core_n to a lane_sum register's RESET_B
Worst port path              +1.082 ns    to lane_sum[283]
Worst register path          +2.247 ns    accumulator of lane 13 (residual[30])
Worst hold slack             +0.102 ns
===========================  ===========  ==========================================

The tool's own lines::

    Design area 295459 um^2 61% utilization.
    worst slack max 0.568
    worst slack min 0.102
    wns max 0.000
    tns max 0.000

Checks
======

``scripts/check_floorplan.py`` passes every item on this database, and
``flow/resolver_tile/ci_place.sh`` passes in 171 s. The clock tree step with
the SDC read again after the tree (``make cts``) found no setup or hold
violation to repair.

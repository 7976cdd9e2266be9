.. ===========================================================================
.. sizing.rst
.. Choice of the lane count from the first synthesis
.. ===========================================================================

=====================================
Lane count from the first synthesis
=====================================

1 Counts
========

The first synthesis of both levels was made at the planned 16 lanes, with
the ORFS Yosys script, the slow-corner Liberty and ``ABC_AREA = 1``. Cells
are counted without the ABC buffers, which the floorplan step removes. The
following table gives the counts.

==================  =======  =======  ======  ==========================================
Level or unit       Cells    Buffers  Flops   Run
==================  =======  =======  ======  ==========================================
resolver_tile       17,633   1,502    2,201   tile synthesis, variant base (RTL 3ef47a4)
  per lane          about 1,050               same, (17,633 - 835) / 16
bulldog_var own     23,383   931      3,243   top synthesis, variant base, tile as macro
  center_reduction  9,309                     same, hierarchical count
  feeder            11,358                    same (feeder 1,662 and 8 CORDIC units of 1,212)
  result_fifo       923                       same
  ingest            1,013                     same
==================  =======  =======  ======  ==========================================

The tile placed at 16 lanes (tile placement, variant base) holds 19,716
instances after global placement and its repair::

    [INFO RSZ-0026] Removed 1502 buffers.
    Instance count before 19710, after 19716

so placement adds 11.8% to the synthesized cells. The same factor is taken
for the top, whose placement had not run when the choice was made.

2 Choice
========

The whole block is four tiles and the top. Each lane adds about 1,050 cells
to every tile and about 500 to the reduction, so about 4,700 synthesized
cells or 5,260 placed cells per lane. The following table gives the
estimate for each lane count near the target of 84,000 placed cells.

=====  ===========  ===========  ============  ==========  ===============
Lanes  Synthesized  Placed       Cycles per    Rounding    Frame limit
       (estimate)   (estimate)   detection     loss        (cycles)
=====  ===========  ===========  ============  ==========  ===============
12     75,100       84,000       86            171         22,145
13     79,800       89,200       79            60          20,464
14     84,500       94,500       74            220         19,024
16     93,900       105,000      64            0           16,684
=====  ===========  ===========  ============  ==========  ===============

Twelve lanes bring the placed block nearest 84,000 cells, so ``LANES`` is
12. A tile synthesized at 12 lanes (same script, RTL as committed with this
record) gives 13,432 cells without buffers and 1,738 flops, as estimated.
The frame limit becomes floor(256 x 1024 / 12) + 300 = 22,145 cycles, of
which the rounding loss takes 171 and leaves 129 cycles of fill. The bench's
workload run at 12 lanes measured ``FIGURE frame_cycles 22079``.

The locked goal ``bench_frame_cycles`` holds the 16-lane limit of 16,684
cycles, so it misstates the requirement at 12 lanes and stands as a pending
item.

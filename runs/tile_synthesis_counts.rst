.. ===========================================================================
.. tile_synthesis_counts.rst
.. First synthesis of resolver_tile: cells per module
.. ===========================================================================

=====================================
resolver_tile first synthesis counts
=====================================

Run
===

The RTL is that of commit 3ef47a4 (``LANES`` = 16, ``TILE_SCAN_CHAINS`` = 8),
synthesized by the ORFS Yosys script with the settings of
``flow/resolver_tile/config.mk``: the slang frontend, the slow-corner Liberty
(1.08 V, 125 C), ``ABC_AREA = 1`` and a clock of 7,519 ps. Two runs were made.

==========  ========================  ========================================
Variant     Command                   Use
==========  ========================  ========================================
hier        ``make synth              counts per module, since each module
            FLOW_VARIANT=hier         keeps its boundary
            SYNTH_HIERARCHICAL=1
            RTL_COMMIT=3ef47a4``
base        ``make synth              the netlist that the flow places
            RTL_COMMIT=3ef47a4``
==========  ========================  ========================================

Both commands run in ``flow/resolver_tile``. The tables come from
``flow/common/synth_counts.py`` on each run's ``synth_stat.txt``. Buffers
are the ``sg13g2_buf_*`` cells that ABC leaves, which the floorplan removes
again (``REMOVE_ABC_BUFFERS = 1``). Flops are counted before the scan swap.

Cells per module
================

The hierarchical run gives the counts in the following table. Each module's
instances are summed, and cells inside a submodule count only there.

=============  =========  ======  =======  ===============  =====  =========  ====================
Module         Instances  Cells   Buffers  Without buffers  Flops  Area um2   Area without buffers
=============  =========  ======  =======  ===============  =====  =========  ====================
resolver_lane  16         11,614  324      11,290           1,440  166,088    161,417
phasor_table   32         8,901   290      8,611            0      74,436     70,199
resolver_tile  1          843     8        835              761    38,098     38,040
clock_gate     12         12      0        12               0      370        370
total                     21,370  622      20,748           2,201  278,992    270,027
=============  =========  ======  =======  ===============  =====  =========  ====================

A lane takes 706 cells without buffers, and its two phasor tables 538 more,
so one lane costs about 1,244 cells. The tile's own logic (port registers,
the lane offsets and the grouped broadcast registers) is 835 cells.

Flat netlist
============

The flat run, which the flow places, optimizes across the module boundaries
and comes out smaller, as the following table shows.

=======  ======  =======  ===============  =====  =========  ====================
Run      Cells   Buffers  Without buffers  Flops  Area um2   Area without buffers
=======  ======  =======  ===============  =====  =========  ====================
hier     21,370  622      20,748           2,201  278,992    270,027
base     19,135  1,502    17,633           2,201  262,232    247,383
=======  ======  =======  ===============  =====  =========  ====================

Yosys's own lines for the flat run::

    19135 2.62E+05 cells
     1033  7.5E+03   sg13g2_buf_1
       39  1769.04   sg13g2_buf_16
      263 2.39E+03   sg13g2_buf_2
       82 1.19E+03   sg13g2_buf_4
       85    2E+03   sg13g2_buf_8
     2201 1.08E+05   sg13g2_dfrbpq_1
       12  370.138   sg13g2_slgcp_1
    Chip area for module '\resolver_tile': 262158.649200
      of which used for sequential elements: 107824.348800 (41.13%)

and for the hierarchical run::

    21370 2.79E+05 resolver_tile
    Chip area for top module '\resolver_tile': 278956.137600
      of which used for sequential elements: 107824.348800 (38.65%)

OpenROAD's lines at the floorplan of the flat run, after the buffers are
removed and again after the scan swap::

    [INFO RSZ-0026] Removed 1502 buffers.
    Design area 247368 um^2 51% utilization.
    Design area 279316 um^2 58% utilization.

Twelve lanes
============

``LANES`` became 12 after these counts. The floorplan is sized from the flat
synthesis of commit 11d3578 at 12 lanes, made the same way, and the
hierarchical run of that commit gives the counts in the following table.

=============  =========  ======  =======  ===============  =====  =========  ====================
Module         Instances  Cells   Buffers  Without buffers  Flops  Area um2   Area without buffers
=============  =========  ======  =======  ===============  =====  =========  ====================
resolver_lane  12         8,944   251      8,693            1,104  126,498    122,931
phasor_table   24         6,672   216      6,456            0      55,825     52,647
resolver_tile  1          722     8        714              634    31,944     31,886
clock_gate     12         12      0        12               0      370        370
total                     16,350  475      15,875           1,738  214,637    207,833
=============  =========  ======  =======  ===============  =====  =========  ====================

The flat run at 12 lanes holds 14,570 cells, 13,432 of them without
buffers, with 1,738 flops in 201,435 um2 (190,598 um2 without buffers).
Yosys's own lines::

    14570 2.01E+05 cells
     1738 8.51E+04   sg13g2_dfrbpq_1
    Chip area for module '\resolver_tile': 201475.247400
      of which used for sequential elements: 85142.534400 (42.26%)

Duplicated registers
====================

The broadcast registers that each lane group keeps (``load``,
``score_enable``, ``phasor_enable``) and the lanes' own copies of the load
and wrap selects all survive synthesis, in both runs. Their always blocks
carry ``(* keep *)``, which the slang frontend places on the flip-flop cells
themselves, so Yosys's register merging leaves them alone. At 16 lanes the
flat netlist holds the two copies of each group register and 32 copies each
of the lanes' ``base_select``, ``offset_select`` and ``wrap`` flags.

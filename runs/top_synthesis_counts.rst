.. ===========================================================================
.. top_synthesis_counts.rst
.. Synthesis counts of bulldog_var per unit, releases 1.0 and 1.1
.. ===========================================================================

===================================
bulldog_var first synthesis counts
===================================

Run
===

The RTL is that of commit 11d3578 (``LANES`` = 12, ``SCAN_CHAINS`` = 43). It
was synthesized by the ORFS Yosys script with the settings of
``flow/bulldog_var/config.mk``: the slang frontend, the slow-corner Liberty
(1.08 V, 125 C), ``ABC_AREA = 1``, a clock of 7,519 ps and module hierarchy
kept. The tile is a black box known by its Liberty view, and each SRAM is
the kit's macro, so neither is counted among the standard cells.

The command was ``make counts RTL_COMMIT=11d3578`` in ``flow/bulldog_var``.
The table comes from ``flow/bulldog_var/unit_counts.py`` on the run's
``synth_stat.txt``, and sums each unit's modules with their submodules. The
counts include the 868 buffers that ABC leaves and the floorplan removes
again (``REMOVE_ABC_BUFFERS = 1``), and the flops before the scan swap.

Cells per unit
==============

The following table gives the standard cells of each unit of the top.

================================================  ===========  ======
Unit                                               Std. cells   SRAMs
================================================  ===========  ======
Ingest                                                  1,018       0
Store (SRAM ties)                                          36       9
Feeder                                                 11,366       0
Center reduction                                        8,263       0
Output FIFO                                               957       0
Top level (spine registers, reset synchronizers)          169       0
Total                                                  21,809       9
================================================  ===========  ======

The feeder's eight CORDIC units take 9,712 cells (1,214 each with their two
clock gates), and the feeder's own capture, base-phase and configuration
logic 1,654 more. The standard cells take 318,272 um2 (the top's 1,675,184
um2 less four tiles of 227,879 um2 by their view and nine SRAMs of 49,488
um2), and 2,940 of them are flops.

An earlier synthesis, of commit 9395336 with ``LANES`` = 16, gave 24,314
standard cells: 1,018 in the ingest, 36 in the store, 11,379 in the feeder,
10,755 in the center reduction, 957 in the output FIFO and 169 at the top
level. The difference lies almost wholly in the reduction, whose width
follows the lane count.

Release 1.1
===========

The feeder of release 1.1 has two CORDIC units in place of eight, with
eight base-phase registers and one turn adder (specification, section
4.3). Its RTL (commit 238a774) was synthesized by ``make counts`` in
``flow/bulldog_var`` with the same settings, against the tile's view of
release 1.0. The following table gives the count per unit beside release
1.0's.

================================================  ===========  ===========
Unit                                               Release 1.0  Release 1.1
================================================  ===========  ===========
Ingest                                                  1,018        1,018
Store (SRAM ties)                                          36           36
Feeder                                                 11,366        5,408
of which CORDIC units with their clock gates            9,712        2,324
Center reduction                                        8,263        8,321
Output FIFO                                               957          957
Top level (spine registers, reset synchronizers)          169          169
Total                                                  21,809       15,909
Standard-cell area (um2)                              318,272      256,439
Flops                                                   2,940        2,716
================================================  ===========  ===========

Each unit takes 1,162 cells with its one clock gate (1,214 with two in
release 1.0, when each unit also held its base phase and offset adder).
The feeder's own logic grew from 1,654 to 3,084 cells, for the eight
base-phase registers with their three-way input select and clock gates,
the turn adder with its eight-way select, and the snapshot select of the
two units. The center reduction differs by 58 cells from ABC's mapping
alone, since its RTL is unchanged. The counts are before the floorplan
removes ABC's buffers and before the scan swap.

Statistics
==========

The lines below are Yosys's own ``stat`` count for each module, local to the
module, with the tile instances of the top module.

::

   bit_sync$bulldog_var.u_fifo.g_read_sync[0].u_sync: 2   97.978 cells
   bit_sync$bulldog_var.u_fifo.g_read_sync[1].u_sync: 2   97.978 cells
   bit_sync$bulldog_var.u_fifo.g_read_sync[2].u_sync: 2   97.978 cells
   bit_sync$bulldog_var.u_fifo.g_write_sync[0].u_sync: 2   97.978 cells
   bit_sync$bulldog_var.u_fifo.g_write_sync[1].u_sync: 2   97.978 cells
   bit_sync$bulldog_var.u_fifo.g_write_sync[2].u_sync: 2   97.978 cells
   bit_sync$bulldog_var.u_fifo.u_core_hold: 2   97.978 cells
   bit_sync$bulldog_var.u_fifo.u_fab_hold: 2   97.978 cells
   bulldog_var: 155 9.18E+05 cells
   bulldog_var: 4 9.12E+05   resolver_tile
   center_reduction$bulldog_var.u_reduction: 7207 1.14E+05 cells
   clock_gate$bulldog_var.g_spine[0].u_phase_gate: 1   30.845 cells
   clock_gate$bulldog_var.g_spine[1].u_phase_gate: 1   30.845 cells
   clock_gate$bulldog_var.g_spine[2].u_phase_gate: 1   30.845 cells
   clock_gate$bulldog_var.g_spine[3].u_phase_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.g_unit[0].u_cordic.u_phase_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.g_unit[0].u_cordic.u_vector_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.g_unit[1].u_cordic.u_phase_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.g_unit[1].u_cordic.u_vector_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.g_unit[2].u_cordic.u_phase_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.g_unit[2].u_cordic.u_vector_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.g_unit[3].u_cordic.u_phase_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.g_unit[3].u_cordic.u_vector_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.g_unit[4].u_cordic.u_phase_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.g_unit[4].u_cordic.u_vector_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.g_unit[5].u_cordic.u_phase_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.g_unit[5].u_cordic.u_vector_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.g_unit[6].u_cordic.u_phase_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.g_unit[6].u_cordic.u_vector_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.g_unit[7].u_cordic.u_phase_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.g_unit[7].u_cordic.u_vector_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.u_capture_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.u_increment_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.u_multiple_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.u_template_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_feeder.u_total_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_fifo.g_word[0].u_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_fifo.g_word[1].u_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_fifo.g_word[2].u_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_fifo.g_word[3].u_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_ingest.g_slot[0].u_slot_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_ingest.g_slot[1].u_slot_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_ingest.u_configuration_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_ingest.u_header_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_ingest.u_write_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_reduction.g_stage_gate[1].u_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_reduction.g_stage_gate[2].u_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_reduction.g_stage_gate[3].u_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_reduction.g_stage_gate[4].u_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_reduction.g_stage_gate[5].u_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_reduction.g_stage_gate[6].u_gate: 1   30.845 cells
   clock_gate$bulldog_var.u_reduction.u_gate_entry: 1   30.845 cells
   clock_gate$bulldog_var.u_reduction.u_gate_exit: 1   30.845 cells
   cordic_phase$bulldog_var.u_feeder.g_unit[0].u_cordic: 1212 1.32E+04 cells
   cordic_phase$bulldog_var.u_feeder.g_unit[1].u_cordic: 1212 1.32E+04 cells
   cordic_phase$bulldog_var.u_feeder.g_unit[2].u_cordic: 1212 1.32E+04 cells
   cordic_phase$bulldog_var.u_feeder.g_unit[3].u_cordic: 1212 1.32E+04 cells
   cordic_phase$bulldog_var.u_feeder.g_unit[4].u_cordic: 1212 1.32E+04 cells
   cordic_phase$bulldog_var.u_feeder.g_unit[5].u_cordic: 1212 1.32E+04 cells
   cordic_phase$bulldog_var.u_feeder.g_unit[6].u_cordic: 1212 1.32E+04 cells
   cordic_phase$bulldog_var.u_feeder.g_unit[7].u_cordic: 1212 1.32E+04 cells
   feeder$bulldog_var.u_feeder: 1649  3.2E+04 cells
   ingest$bulldog_var.u_ingest: 1013 2.55E+04 cells
   reduction_argmax$bulldog_var.u_reduction.g_group[0].u_argmax: 283 2.52E+03 cells
   reduction_argmax$bulldog_var.u_reduction.g_group[1].u_argmax: 283 2.52E+03 cells
   reduction_argmax$bulldog_var.u_reduction.g_group[2].u_argmax: 283 2.52E+03 cells
   reduction_argmax$bulldog_var.u_reduction.u_argmax_groups: 199 1.81E+03 cells
   reset_sync$bulldog_var.u_core_reset: 7  145.152 cells
   reset_sync$bulldog_var.u_fab_reset: 7  145.152 cells
   reset_sync$bulldog_var.u_fifo.u_core_clear: 7  145.152 cells
   reset_sync$bulldog_var.u_fifo.u_fab_clear: 7  145.152 cells
   result_fifo$bulldog_var.u_fifo: 923 2.19E+04 cells
   store_sram$bulldog_var.u_sram_d: 5 4.95E+04 cells
   store_sram$bulldog_var.u_sram_s0: 5 4.95E+04 cells
   store_sram$bulldog_var.u_sram_s1: 5 4.95E+04 cells
   store_sram$bulldog_var.u_sram_s2: 5 4.95E+04 cells
   store_sram$bulldog_var.u_sram_s3: 5 4.95E+04 cells
   store_sram$bulldog_var.u_sram_s4: 5 4.95E+04 cells
   store_sram$bulldog_var.u_sram_s5: 5 4.95E+04 cells
   store_sram$bulldog_var.u_sram_s6: 5 4.95E+04 cells
   store_sram$bulldog_var.u_sram_s7: 5 4.95E+04 cells

.. ===========================================================================
.. release_1_2.rst
.. Release 1.2 run: make release of commit f0b3b36
.. ===========================================================================

===========================
Release 1.2 run
===========================

Run
===

``make release`` ran in a fresh clone of commit f0b3b36, with an empty
build folder, from 01:59 to 03:18 UTC on 24 December 2026. The tile used
cores 0 to 7 and the top cores 7 to 14, eight threads each, and every
stage was built in that run. No step was rerun by hand.

The run first rebuilt the tile and the routed top of release 1.1 with
release 1.1's scripts. The top's final netlist and merged GDS matched the
SHA-256 recorded for release 1.1 in ``eco/release_1_1.sha256``, and so
did the tile's GDS::

    PASS release_1_1_identity (0 s)

It then synthesized the patched RTL, applied the tie-flag ECO to that top
(specification, section 10) and signed off the tile and the ECO top. The
ECO top's netlist and merged GDS have the same SHA-256 as those of run e5
(273f83d9... for the GDS), the development run of ``eco_1_2.rst``, so the
figures recorded from run e5 in ``runs/signoff.csv`` and
``views/release_1_2/`` are this run's.

Verdicts
========

The sign-off command's last lines::

    SIGNOFF PASS resolver_tile: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS bulldog_var_eco1: 33 passed; not applicable: faults

and the run's own summary::

    steps that failed: none
    36 passed, 0 failed

The frozen check of the ECO top, against the rebuilt top of release 1.1,
gave::

    ports 0 changes
    pins 0 changes
    pin_order 0 changes
    outline 0 changes
    placement 0 changes
    clock_tree 0 changes
    listed 0 frozen.except names that match no change
    note: clock_tree: frozen.except allows 5 changes

with the command's figures cells_added 124, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 358. Its goals::

    placed_cells 21920 (at most 22500)
    power_mw 125.22 (at most 126.19)
    cells_added 124 (at most 278)
    bench_frame_cycles 22114 (at most 22145)

The ECO added 124 cells: the plan's 123 (54 copied from the patched
netlist, 19 inverters on release 1.1 nets, 42 buffers isolating release
1.1 nets from far loads, 3 clones of full branches' drivers and the 5 flag
flops) and one hold buffer. Antenna repair added one diode, which
placed_cells counts and cells_added does not. The bound of the
specification's section 10.5 is 278.

Release 1.1 to 1.2
==================

The following table gives the main figures of both release runs. Setup and
hold are the top's sign-off figures, by the tiles' views, and the flat
figures are the project's flat timing over modes func and shift with the
platform's (0.1.3) and the kit's (0.1.4) cell Liberty.

==============================  ==================  ==================
Figure                          Release 1.1         Release 1.2
==============================  ==================  ==================
Top cells after routing         21,795              21,920
Top cell area (um2)             375,076             376,395
Power, typical (mW)             125.05              125.22
Setup, slow (ns)                +0.321              +0.319
Hold, fast (ns)                 +0.076              +0.053
Flat, 0.1.3, setup / hold (ns)  +0.321 / +0.071     +0.319 / +0.051
Flat, 0.1.4, setup / hold (ns)  +0.151 / +0.043     +0.149 / +0.016
Tile to spine, 0.1.3 (ns)       +2.057 / +0.248     +2.056 / +0.248
Worst s_axis setup (ns)         +0.742 / +0.692     +0.738 / +0.689
Worst s_axis hold (ns)          +0.207 / +0.174     +0.209 / +0.171
Frame of 256 detections         22,114 cycles       22,114 cycles
Reduction latency               6 cycles            6 cycles, flag with
                                                    its result
Top scan chains, longest        43, 264             43, 266
Current density, top            0.570               0.570
Strict antenna, top             193.34              193.34
Static IR drop, top             0.145%              0.145%
==============================  ==================  ==================

The s_axis figures are the worst of the 67 snapshot inputs with the two
Liberty revisions, by sign-off's reading (the integration notes, section
6.2). The worst hold of the ECO top is on the scan-data pin of the added
flop cycle_tie, and with the kit's Liberty the flat hold of the whole top
falls from +0.043 to +0.016 ns. Every s_axis input keeps at least +0.30 ns
of setup with both revisions and its hold stays above release 1.0's.

Extra DRC rules
===============

The kit's extra DRC rules, which the release bar leaves out above 10,000
cells, ran once on each level's GDS with its own output folder, and found
no marker in 862 rules on either (``drc_extra.rst``). The top's run read
the GDS of the release run of 13c4e6e below, which has the same SHA-256 as
this run's.

Hand-off
========

``build/handoff_1_2/MANIFEST.txt`` lists the commit with a clean tree and
both sign-off verdicts PASS. The top's GDS is 47,090,284 bytes (SHA-256
273f83d929762ed9...), the tile's 17,897,012 bytes (cd52f907436313ec...,
as in release 1.1), and the simulation netlist of the top has SHA-256
be5aef19d7a1cfd7.... The hand-off carries the LEF and Liberty views of the
tile and of the ECO top, their netlists, SPEF at each extraction corner
and the SDC of both modes.

Run of commit 13c4e6e
=====================

An earlier ``make release``, of commit 13c4e6e in a fresh clone from 00:40
to 01:55 UTC, built the same layouts (the same SHA-256 for both GDS files
and the top's netlist) and gave both SIGNOFF PASS verdicts, but ended::

    35 passed, 1 failed

The failing step was ``flat_timing_rejects``, the test that holds the flat
timing script to its bad inputs. It looked for the top's sign-off
parasitics of release 1.1 (``build/signoff/bulldog_var``), which a release
1.2 run does not write::

    wrong: build/signoff/bulldog_var/parasitics/slow_1p08V_125C.spef not found, run the top sign-off first

Commit f0b3b36 gives that step the ECO top's sign-off netlist and
parasitics. Run by hand in the same build with those two settings, the
test passed all its cases. A run before that, of commit 212ef17, stopped
at the tile's sign-off, whose rebuilt check did not find the tile's views
where the script had written them, and commit 13c4e6e moved them.

Not run or left open
====================

- The ECO's repair works at no margin: the hold of the added flop
  cycle_tie's scan-data pin is +0.053 ns at the platform's fast corner and
  +0.016 ns with the kit's Liberty, the worst of the whole top with that
  revision.
- The kit's density rules were not run on either level.
- The strict antenna, scan shift and four-state checks ran on the ECO
  top's final netlist and GDS; the bench ran on the patched RTL, on the
  patched synthesis and on the ECO netlist (gatesim) through the sign-off
  command.

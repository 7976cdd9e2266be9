.. ===========================================================================
.. release_1_1.rst
.. Release 1.1 run: make release of commit 520d7a7
.. ===========================================================================

===========================
Release 1.1 run
===========================

Run
===

``make release`` ran in a fresh clone of commit 520d7a7, with an empty
build folder, from 15:44:07 to 16:52:57 UTC on 23 December 2026. The tile
used cores 0 to 7 and the top cores 7 to 14, eight threads each, and every
stage was built in that run, as for release 1.0. No step was rerun by
hand.

Verdicts
========

The sign-off command's last lines::

    SIGNOFF PASS resolver_tile: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS bulldog_var: 32 passed; not applicable: frozen, faults

and the run's own summary::

    steps that failed: top_antenna_strict
    31 passed, 1 failed

The project's strict antenna check failed on the top's merged GDS::

    ANTENNA FAIL bulldog_var: 10 markers not waived on 2 gates (Ant.b_Metal3 2,
    Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2),
    largest metal ratio 201.94 of 200 reached at Metal3 on the gate at
    675.270 92.250

The two gates lie inside the descriptor SRAM D, under its pins A_ADDR[6]
(net of five pins) and A_BIST_ADDR[6] (a tie net shared by eight pins).
The ECO places a diode beside an SRAM input whose ratio OpenROAD reads
above 150, and OpenROAD reads the SRAM's abstract, which leaves out part
of the macro's own metal. The miss stands in ``signoff/pending``, and
release 1.1 is therefore not complete. The record and rebuilt checks
passed (16 of 16 figures against ``runs/signoff.csv`` and the six views of
each level), and the top's netlist equals that of run f1eco.

The following table gives the main figures beside release 1.0's.

==============================  ==================  ==================
Figure                          Release 1.0         Release 1.1
==============================  ==================  ==================
Top cells after routing         29,351              21,745
Top cell area (um2)             457,485             374,804
Utilization, core less macros   44.4%               36.3%
Top synthesis cells             21,809              15,909
Power, typical (mW)             126.19              125.05
Leakage (mW)                    0.0075              0.0063
Clock power (mW)                13.54               12.94
Setup, slow (ns)                +0.105              +0.312
Hold, fast (ns)                 +0.052              +0.076
Shift-mode setup, slow (ns)     +29.214             +28.129
Static IR drop, top             0.146%              0.145%
Flat, 0.1.3, setup / hold (ns)  +0.113 / +0.052     +0.324 / +0.071
Flat, 0.1.4, setup / hold (ns)  +0.052 / +0.009     +0.153 / +0.043
Tile to spine, 0.1.3 (ns)       +1.898 / +0.233     +2.058 / +0.248
Tile to spine, 0.1.4 (ns)       +1.760 / +0.195     +1.921 / +0.210
Worst s_axis setup (ns)         +0.105 / +0.052     +0.312 / +0.262
Frame of 256 detections         22,079 cycles       22,114 cycles
Feeder steps a detection        22                  57
Top scan chains, longest        43, 286             43, 264
Current density, top            0.398               0.567
Strict antenna, top             195.07              201.94 (fails)
Mutants caught, all / control   90%, 85%            93%, 85%
==============================  ==================  ==================

Setup and hold are the top's sign-off figures, by the tiles' views. Flat
figures are the project's flat timing over modes func and shift. The
s_axis figures of release 1.1 are those of the sign-off reading (the
integration notes, section 6.2); release 1.0's are its sign-off figure and
its flat figure with the kit's Liberty. The first detection of a frame
takes 35 more cycles than in release 1.0, as the specification's section
4.7 derives. The tile is unchanged: its figures equal release 1.0's
(setup +0.713 ns, hold +0.033 ns, 15,688 cells, 23.25 mW).

Misses
======

The strict antenna check above. The snapshot-input goal of +0.30 ns setup
with both cell Liberty revisions is met with the platform's (+0.312 ns)
and missed with the kit's (+0.262 ns), for the cause in ``top_1_1.rst``.
The snapshot hold (+0.205 / +0.168 ns) is above release 1.0's.

Hand-off
========

``build/handoff/MANIFEST.txt`` lists commit 520d7a7 with a clean tree and
both sign-off verdicts PASS. The top's GDS is 46,915,048 bytes (SHA-256
6b57790cc97ee019...) and the tile's 17,897,012 bytes (cd52f907436313ec...).
Both GDS files carry zero dates, and the tile's hash equals that of an
earlier write of the same layout. The SPEF files keep the date line that
the sign-off extraction wrote, and the manifest lists each file's date
fields.

Not checked
===========

The kit's extra DRC rules were left out by the release bar. Scan capture
is not simulated. Mutant 95 of the 1.1 draw was not analysed
(``mutant_survivors.rst``). The merged-GDS picture in the README is still
that of release 1.0.

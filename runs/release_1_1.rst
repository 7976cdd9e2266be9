.. ===========================================================================
.. release_1_1.rst
.. Release 1.1 run: make release of commit 923056b
.. ===========================================================================

===========================
Release 1.1 run
===========================

Run
===

``make release`` ran in a fresh clone of commit 923056b, with an empty
build folder, from 19:02:54 to 20:15:31 UTC on 23 December 2026. The tile
used cores 0 to 7 and the top cores 7 to 14, eight threads each, and every
stage was built in that run, as for release 1.0. No step was rerun by
hand. The top's netlist equals that of run f1eco5, and its merged GDS has
the same SHA-256 (906d5dafd01fb7ad...).

Verdicts
========

The sign-off command's last lines::

    SIGNOFF PASS resolver_tile: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS bulldog_var: 32 passed; not applicable: frozen, faults

and the run's own summary::

    steps that failed: none
    32 passed, 0 failed

The record and rebuilt checks passed (16 of 16 figures against
``runs/signoff.csv``, and the six views of each level). The strict
antenna check passed on both merged GDS files::

    ANTENNA PASS bulldog_var: no violation, largest metal ratio 193.34 of 200
      reached at Metal3 on the gate at 397.365 1159.500
    ANTENNA PASS resolver_tile: no violation, largest metal ratio 193.34 of 200
      reached at Metal3 on the gate at 379.125 471.540

The top's largest ratio lies inside u_tile0 and is the tile's own. The
following table gives the main figures beside release 1.0's.

==============================  ==================  ==================
Figure                          Release 1.0         Release 1.1
==============================  ==================  ==================
Top cells after routing         29,351              21,795
Top cell area (um2)             457,485             375,076
Utilization, core less macros   44.4%               36.4%
Top synthesis cells             21,809              15,909
Power, typical (mW)             126.19              125.05
Leakage (mW)                    0.0075              0.0063
Clock power (mW)                13.54               12.95
Setup, slow (ns)                +0.105              +0.321
Hold, fast (ns)                 +0.052              +0.076
Shift-mode setup, slow (ns)     +29.214             +28.157
Static IR drop, top             0.146%              0.145%
Flat, 0.1.3, setup / hold (ns)  +0.113 / +0.052     +0.321 / +0.071
Flat, 0.1.4, setup / hold (ns)  +0.052 / +0.009     +0.151 / +0.043
Tile to spine, 0.1.3 (ns)       +1.898 / +0.233     +2.057 / +0.248
Tile to spine, 0.1.4 (ns)       +1.760 / +0.195     +1.920 / +0.210
Worst s_axis setup (ns)         +0.105 / +0.052     +0.742 / +0.692
Worst s_axis hold (ns)          +0.095 / +0.058     +0.207 / +0.174
Frame of 256 detections         22,079 cycles       22,114 cycles
Feeder steps a detection        22                  57
Top scan chains, longest        43, 286             43, 264
Current density, top            0.398               0.570
Strict antenna, top             195.07              193.34
Mutants caught, all / control   90%, 85%            93%, 85%
Block cells (4 tiles and top)   92,103              84,547
==============================  ==================  ==================

Setup and hold are the top's sign-off figures, by the tiles' views. Flat
figures are the project's flat timing over modes func and shift. The
s_axis figures are the worst of the 67 snapshot inputs, with the platform's
and the kit's cell Liberty, by sign-off's reading of the release's top
(the integration notes, section 6.2). s_axis_tready gives +1.019 /
+1.013 ns setup and +0.453 / +0.448 ns hold. Release 1.0's s_axis figures
are its sign-off figure and its flat figure with the kit's Liberty. The
first detection of a frame takes 35 more cycles than in release 1.0, as
the specification's section 4.7 derives. The tile is unchanged: its
figures equal release 1.0's (setup +0.713 ns, hold +0.033 ns, 15,688
cells, 23.24 mW).

Snapshot inputs
===============

Every snapshot input and s_axis_tready meets the goal of +0.30 ns of setup
with both cell Liberty revisions, and the snapshot hold stays above
release 1.0's. The margin is not a fix of the cause, however. The gaps
beside the descriptor SRAM are crowded, and the ECO's router sends a few
of the nets there round an SRAM. In this release the detour falls on a
port net (s_axis_tdata[2], 1,037 um), driven by the chip's buffer, where
in run f1eco it fell on the net of a buf_1 and left +0.262 ns with the
kit's Liberty. ``top_1_1.rst`` gives the runs.

Hand-off
========

``build/handoff/MANIFEST.txt`` lists commit 923056b with a clean tree and
both sign-off verdicts PASS. The top's GDS is 46,930,842 bytes (SHA-256
906d5dafd01fb7ad...) and the tile's 17,897,012 bytes (cd52f907436313ec...,
as in the candidate run). Both GDS files carry zero dates, and the
manifest lists each file's date fields. The SPEF files keep the date line
that the sign-off extraction wrote.

Candidate run of commit 520d7a7
===============================

An earlier ``make release`` of commit 520d7a7 ran from 15:44:07 to
16:52:57 UTC on the same day and gave SIGNOFF PASS at both levels, but
one own step failed::

    ANTENNA FAIL bulldog_var: 10 markers not waived on 2 gates (Ant.b_Metal3 2,
    Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2),
    largest metal ratio 201.94 of 200 reached at Metal3 on the gate at
    675.270 92.250

The two gates lie inside the descriptor SRAM D, behind its pin A_ADDR[7].
OpenROAD leaves the SRAM's own metal out of its ratio, and the ECO placed
diodes by OpenROAD's ratio alone. Commit 923056b adds the SRAM's own ratio
from its LEF and puts a diode at every SRAM input whose own ratio exceeds
30 (``top_1_1.rst``, section Strict antenna at the SRAM inputs). That
candidate's top had 21,745 cells, setup +0.312 ns, hold +0.076 ns and
125.05 mW, and its worst snapshot input +0.312 / +0.262 ns.

Not checked
===========

The kit's extra DRC rules were left out by the release bar. Scan capture
is not simulated. Mutant 95 of the 1.1 draw stays a survivor in the
sign-off's count, since the directed run that catches it
(``tests/mutants/top_run.sh``) runs in CI and not in the sign-off
configuration (``mutant_survivors.rst``).

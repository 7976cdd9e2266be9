.. ===========================================================================
.. snapshot_gaps.rst
.. Snapshot inputs through the gaps beside SRAM D
.. ===========================================================================

==================================
Snapshot inputs through the gaps
==================================

Cause
=====

Every s_axis input and clk_core and rst_core_n pass north through one of
the two routing gaps beside the descriptor SRAM D, which are about 50 um
wide between D and S0 or S4 (Bulldog-VAR specification, section 6.2). In
releases 1.1 and 1.2 the worst s_axis setup of about +0.74 ns depended on
where the router found room there. ``scripts/gap_usage.tcl`` reads a
database and reports the gaps' route usage by layer, the nets that cross
them by class, and for each s_axis input net its routed length (the
global-route guides, or the wires after detailed routing), its Steiner
length over the placed pins (the script's own estimate) and the worst
setup from its port at slow with both cell Liberty revisions (0.1.3, which
sign-off reads, and the kit's 0.1.4).

Release 1.2's databases gave the following picture (global route of
release 1.1's flow, and the final top of release 1.2 with the ECO's slow
extraction).

- The west gap's Metal2 was at 70% of its capacity at global route and at
  99% after detailed routing, the east gap's at 87% and 109%.
- 59 (west) and 50 (east) nets of the ingest and feeder crossed the gaps,
  since global placement and repair had put ingest cells in the gap rows
  above the pin registers.
- Each gap row held two pin registers. The hold delay cells and antenna
  diodes that the flow and the top's ECO stage gave each input found no
  room beside them and were legalized up to 90 um north, so the input's
  nets ran up the gap and back.
- Two columns of supply via stacks (Metal1 to TopMetal1) stand in each gap
  and close 14 of its about 90 vertical tracks, and nine pins lie under or
  beside them.
- s_axis_tdata[2]'s port net ran 1,036 um round S0 against a Steiner
  length of 120 um, and 48 of the 201 s_axis nets were over 110% of their
  Steiner length.

Change
======

The pins keep their places (release 1.3 keeps release 1.2's pins and pin
order). ``flow/bulldog_var/snapshot_place.tcl`` now gives each pin register
a row of its own, from the die edge up in the order of the pins, 34 rows a
gap (the 32 beside D and two above it). The rest of each row is kept for
the register's input buffer, hold cells and diode and is blocked while
global placement runs, so the ingest's logic stays out of the gaps, and
``snapshot_release.tcl`` frees it afterwards. A first try also moved the
pins off the via-stack columns. It passed at placement but changed the
top's pins, which this release must keep, and was taken out before any
run was routed.

Runs
====

The following table gives the worst s_axis setup (platform and kit
Liberty) and the count of s_axis nets over 110% of their Steiner length.
Run p3 is the development run of ``spare_cells.rst``, with the new
placement and release 1.2's tile views; its routed figures use the flow's
own extraction at the nominal corner, before the top's ECO stage.

========================  ===================  ===============  ==================
Database                  Worst setup (ns)     Nets over 110%   Worst ratio
========================  ===================  ===============  ==================
1.2, global route         +0.734 / +0.676      31 of 167        gcell-bound
1.2, final                +0.739 / +0.689      48 of 201        861% (1,036 um)
p3, global route          +0.694 / +0.629      49 of 183        gcell-bound
p3, routed                +1.028 / +0.961      8 of 183         123% (66.6 um)
========================  ===================  ===============  ==================

At global route a net's length is its guides', counted in 7.2 um gcells,
so a 3 um net reads 7.2 um and the ratio says little below about two
gcells. The following table gives the usage of the most used cut of each
gap by layer (nets against the capacity that the flow's layer adjustments
leave).

======  ======  ========  =================  =================  ============
Gap     Layer   Capacity  1.2 global route   1.2 final          p3 routed
======  ======  ========  =================  =================  ============
west    Metal2  44.5      31 (70%)           44 (99%)           30 (67%)
west    Metal4  75.6      33 (44%)           62 (82%)           34 (45%)
east    Metal2  45.0      39 (87%)           49 (109%)          27 (60%)
east    Metal4  76.5      59 (77%)           65 (85%)           29 (38%)
======  ======  ========  =================  =================  ============

In run p3 the eight nets over 110% are three port nets that jog round a
via-stack column (up to 12.4 um over a Steiner length of 54.2 um), one
buffer net of 64.3 um against 53.8 um, and four nets of 3 to 15 um whose
pin access adds a jog. The release run's figures are in
``release_1_3.rst``.

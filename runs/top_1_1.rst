.. ===========================================================================
.. top_1_1.rst
.. Top of release 1.1: cells, hold and snapshot inputs
.. ===========================================================================

=========================================
Top of release 1.1: implementation runs
=========================================

Runs
====

Every run below used eight threads, the new feeder's RTL (commit 238a774,
15,909 cells at synthesis) unless it is named a baseline, and the tile of
release 1.0. The following table gives the runs. Slack is in ns, setup at
slow and hold at fast, from the flow's own extraction after the ECO unless
the stage says otherwise. The snapshot columns give the worst of the 67
s_axis inputs and s_axis_tready, with the platform's cell Liberty (0.1.3)
and the kit's (0.1.4), by the stage's own SDC. Sign-off reads the
constraints afresh, which can pick another reference register for the port
budgets: for run f1eco it gives +0.312 / +0.262 ns setup and +0.205 /
+0.168 ns hold on the same inputs.

=======  ==================================  ==========  ===========  ===============  ===============
Run      Change                              Stage       Cells        Snapshot setup   Snapshot hold
=======  ==================================  ==========  ===========  ===============  ===============
b0       release 1.0 scripts and RTL         global      n/a          +0.051 / -0.007  +0.180 / +0.189
         (baseline)                          route
t1       new feeder, stock ties              global      22,329       n/a              n/a
                                             route
t2eco    ties shared by eight                ECO         21,631       +0.665 / +0.606  +0.040 / +0.006
t2eco2   ECO hold margin 0.1 ns              ECO         failed       n/a              n/a
t2eco3   snapshot inputs held 80 ps further  ECO         21,640       +0.478 / +0.422  +0.196 / +0.159
         during the ECO's hold repair
p4       pins in bit order, pin registers    global      n/a          +0.745 / +0.683  +0.114 / +0.073
         placed above their pins             route
p4eco    as p4, ECO of release 1.0           ECO         failed       n/a              n/a
f2eco    pins in bit order, no register      ECO         21,970       -0.276 / -0.336  +0.210 / +0.170
         placement, ECO as t2eco3
f1eco    pins in bit order and register      ECO         21,745       +0.330 / +0.271  +0.213 / +0.174
         placement, ECO as t2eco3
f1eco2   as f1eco, snapshot inputs held 40   ECO         21,745       +0.336 / +0.277  +0.202 / +0.164
         ps further instead of 80
=======  ==================================  ==========  ===========  ===============  ===============

Cells
=====

Run t1 placed 18,719 cells and held 22,329 after global route, against
25,032 and 28,901 for release 1.0's flow (run d1). Of those, 1,305 were tie
cells: the stock tie repair gives every constant load its own cell, and the
SRAM wrappers tie about 110 pins of each macro while the FIFO storage ties
the reset pins of its 260 flops. ``post_floorplan.tcl`` now lets each tie
cell drive up to eight neighbouring loads (the kit's fanout limit), macro
pins in their order along the macro::

    [INFO FLW-9203] post_floorplan: 153 tie cells added to share constant loads by 8

which leaves 180 tie cells. Run t2eco ended at 21,631 cells after routing,
against the goal of 22,500, with 125.53 mW at typical (release 1.0:
126.19 mW), leakage 0.006 mW (0.008) and clock power 13.25 mW (13.54).

Hold after the ECO
==================

Run t2eco met the ECO's own hold repair (worst +0.053 ns with a margin of
0.05 ns), but the routed top read +0.040 ns at fast and +0.006 ns with the
kit's Liberty, both on a snapshot input (s_axis_tdata[57]). With the
smaller feeder the ingest sits nearer the south pins, so the input path is
a buffer and a short wire, and routing the repaired nets took the rest.
Release 1.0 had +0.095 / +0.058 ns on these paths.

A margin of 0.1 ns for every path (run t2eco2) inserted 279 hold cells,
most of them at SRAM inputs in the channels, and the ECO's detailed router
stopped::

    [ERROR DRT-0352] Input route guides are congested.

The ECO now lowers the minimum input delay of the snapshot inputs by 80 ps
for its hold repair alone, from the stage's own SDC lines, and restores
them after it. Run t2eco3 inserted 123 hold cells (119 in t2eco) and ended
with snapshot hold +0.196 / +0.159 ns and setup +0.478 / +0.422 ns, and
with worst hold +0.081 ns at fast and +0.053 ns with the kit's Liberty.

Snapshot inputs
===============

In the baseline b0 the ingest's pin registers sat 398 um from their pins
at the median and 753 um at most, in the central column above D, and the
input buffer's wire to them took most of the 2.39 ns that the input budget
leaves inside the block. ``snapshot_place.tcl`` finds those registers by
their nets from the ports, places them in the two gaps beside D in pin
order and holds them through global placement, with the gap rows above
them blocked; ``snapshot_release.tcl`` then frees the rows and moves and
sizes each input buffer. In run p4 the registers stood 60.5 um from their
pins at the median and 108 um at most, and the snapshot setup at global
route was +0.745 / +0.683 ns.

The smaller feeder alone already moved the ingest towards the pins: run
t2eco, without the placement, ended with +0.665 / +0.606 ns.

With the pins in bit order the placer no longer chose pin positions near
the ingest's registers. Run f2eco, with the pins in order and without the
register placement, ended with a snapshot input at -0.276 ns::

    s_axis_tdata[20] (in)                        7.800
    hold7155/X (sg13g2_dlygate4sd3_1)    0.603   8.404
    input16/X (sg13g2_buf_1), 196 fF     0.950   9.354
    u_ingest/pin_data[20] setup                  -0.276 slack (VIOLATED)

Run p4eco, the register placement with release 1.0's ECO, stopped in the
ECO's detailed route with DRT-0352, as t2eco2 did. Run f1eco, the register
placement with the ECO above, routed cleanly and is the flow of release
1.1. Its worst snapshot input misses the 0.30 ns goal with the kit's
Liberty::

    s_axis_tdata[6] (in)                         7.522
    hold6991/X (sg13g2_dlygate4sd3_1)    0.609   8.131
    input64/X (sg13g2_buf_1), 122 fF     0.641   8.771
    u_ingest/pin_data[6] setup, kit Liberty      +0.271 slack (MET)

The delay cell comes from the flow's hold repair before routing, where the
register's clock arrives 0.27 ns before the mean that the input budget
counts from, and the input buffer still drives 122 fF. Run f1eco2 showed
that the ECO's own snapshot margin does not set it. A smaller delay cell,
or a register clocked nearer the mean arrival, would give the 30 ps that
are missing, and was not tried in this release.

Not checked
===========

The runs above were judged by the flow's own extraction and the ECO's
reports, and t2eco, t2eco3 and f1eco also by ``signoff run --only`` on the
timing, power, size and goal checks. Only the release run was signed off
in full.

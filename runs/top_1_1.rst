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
+0.168 ns hold on the same inputs, and for run f1eco5 +0.742 / +0.692 ns
and +0.207 / +0.174 ns.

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
f1eco4   as f1eco5, and the 67 snapshot      ECO         n/a          -1.057 / n/a     n/a
         input buffers sized to buf_4
f1eco5   as f1eco, with a diode at every     ECO         21,795       +0.759 / +0.700  +0.215 / +0.176
         SRAM input of high own antenna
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
placement with the ECO above, routed cleanly, and its flow (run f1) is
that of release 1.1, whose ECO is run f1eco5's (below). Its worst snapshot
input misses the 0.30 ns goal with the kit's
Liberty::

    s_axis_tdata[6] (in)                         7.522
    hold6991/X (sg13g2_dlygate4sd3_1)    0.609   8.131
    input64/X (sg13g2_buf_1), 122 fF     0.641   8.771
    u_ingest/pin_data[6] setup, kit Liberty      +0.271 slack (MET)

On the routed input of the ECO (run f1) this input had no delay cell, and
its buffer stood 19 um from the register with 40 um of wire from the pin.
The ECO's hold repair put the delay cell in front of the buffer, and the
legalization that made room for it in the crowded gap beside D moved the
buffer 80 um north, to (460.8, 109.6). The buffer's net was routed again
round SRAM s0, 1,038 um against 19 um before, so that the buf_1 drove
122 fF. The register's clock arrives 0.27 ns before the mean that the
input budget counts from, which is why hold repair reaches these inputs at
all. Run f1eco2 showed that the ECO's own snapshot margin does not set it
(the same cell and route at 40 ps).

A third attempt (run f1eco4) sized all 67 snapshot input buffers to
sg13g2_buf_4 in the ECO, which read +0.823 / +0.765 ns on run f1eco's
routes in OpenSTA with the cells swapped in place. Routed, it missed by
far. The wider buffers did not fit where the narrow ones stood, so
legalization moved them by 33 um at the median and 110 um at most, and 40
nets of the snapshot inputs were routed round an SRAM, at 1.04 to 1.25 mm
each::

    s_axis_tdata[55] (in), 1,092 um of wire      7.734
    hold6686/X (sg13g2_dlygate4sd3_1), 276 fF    1.966   9.700
    input54/X (sg13g2_buf_4)                     0.701  10.401
    u_ingest/pin_data[55] setup                        -1.057 slack (VIOLATED)

The cause common to runs f1eco and f1eco4 is the gaps beside D, which
hold the 67 pin registers, their buffers and delay cells, the ingest's
logic and, since the ECO, a diode at every pin. Any cell that the ECO adds
or widens there moves its neighbours and sends their new routes round an
SRAM. A fix has to leave room in the gaps before routing (for example
keeping the pin registers' delay cells out of the ECO, or lower placement
density in the gaps), which needs a new run of the whole top and was not
made in this release. The goal of +0.30 ns with the kit's Liberty stays
missed at +0.262 ns by sign-off's reading of run f1eco.

Strict antenna at the SRAM inputs
=================================

The release 1.1 candidate run failed the strict antenna check on the top
at 201.94 of 200, at Metal3 on the two gates behind A_ADDR[7] of the
descriptor SRAM D. The net (net4525) joins A_ADDR[7] of SRAMs s0, s1 and
D, and its Metal3 from D's pin runs 140 um west before any diffusion
joins it. OpenROAD reads that pin at a cumulative 138.87, because it
leaves out the SRAM's own metal, which the SRAM's LEF gives as
ANTENNAMAXAREACAR 62.72 on that pin. Their sum, 201.59, is the deck's
figure within 0.4. The ECO's rule had looked only at OpenROAD's figure
against 150, and on the routed input of the ECO that net was further
below, since the ECO routed it again after moving a buffer on it.

The ECO now reads each macro pin's own ratio from the LEFs and adds it to
OpenROAD's, placing a diode above 170 on the sum. Because the ECO routes
nets again after it reads them, every SRAM input whose own ratio exceeds
30 (A_ADDR[0], [1] and [4] to [7]) gets a diode whatever its route, unless
a tie cell drives it. Run f1eco5 placed 90 diodes at gates (43 in run
f1eco) and 69 at input ports::

    [INFO FLW-9205] ECO placed 90 diodes beside gates near the antenna limit
    ANTENNA PASS bulldog_var: no violation, largest metal ratio 193.34 of 200
      reached at Metal3 on the gate at 397.365 1159.500

The largest ratio lies inside u_tile0 and is the tile's own (193.34 in
the tile's check). Run f1eco4, with the same rule, also passed (193.62, on
a gate of the top above D).

Run f1eco5 ends at 21,795 cells, 125.05 mW, setup +0.321 ns and hold
+0.076 ns by sign-off's reading, and its snapshot inputs give +0.742 /
+0.692 ns setup and +0.207 / +0.174 ns hold (platform / kit Liberty).
The snapshot goal is met there, but not by a fix of its cause. Its 90
diodes moved other cells, and the ECO's router now sent one port net
(s_axis_tdata[2], 1,037 um) round SRAM s0 instead of the buffer's net of
s_axis_tdata[6]. A port net is driven by the chip's buffer, so the detour
costs less there. The margin therefore rests on where the router detours
in the gaps beside D, as the section above says.

The release 1.1 run (``make release`` of commit 923056b) rebuilt run
f1eco5 exactly, with the same netlist and the same GDS hash.

Not checked
===========

The runs above were judged by the flow's own extraction and the ECO's
reports, and t2eco, t2eco3 and f1eco also by ``signoff run --only`` on the
timing, power, size and goal checks. Only the release run was signed off
in full.

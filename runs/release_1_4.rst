.. ===========================================================================
.. release_1_4.rst
.. Release 1.4: frame parity by a metal-only change, runs p0 to p2 and release
.. ===========================================================================

===========================
Release 1.4 run
===========================

Change
======

Release 1.4 adds the frame parity of bit 61 (specification, sections 2.6
and 12) to release 1.3's final top with three spare cells of the clk_fab
group at grid cell 3,11, by a change of the signal layers alone. The
tile is release 1.3's. The change is a flow stage of its own
(``make -C flow/bulldog_var eco2``, specification section 11.6), which
edits the connections in the final database, routes the changed nets in a
scratch session where every other net is fixed special wiring, joins
their wiring to the database, checks antennas without repair, extracts,
writes the GDS and compares every unchanged wire and every clock arrival
with release 1.3's.

Development runs
================

The stage was built in three development runs in the project's own build,
on release 1.3's final top of run d9 (the release's, by SHA-256).

Run p0 followed the plan: the group's mux2 as the hold multiplexer, with
the load on its select. The router ended with two violations that it could
not clear::

    violation type: Short
        srcs: net:u_fifo/_0347_ net:u_fifo/frame_parity_next
        bbox = (612.8600, 2198.5550) - (613.0600, 2198.8450) on Layer Metal2

u_fifo/_0347_ runs a Metal2 wire from y = 2151.66 to 2239.44 um at
x = 612.96 um, straight over the mux2's X pin (x = 612.78 to 613.23 um),
and as an unchanged net it cannot move. The load therefore enters through
the group's nor2 instead: the m_axis register's bit 62 takes its D from
an o21ai whose A1 is the load inverted and whose A2 is bit 62 of the FIFO
word inverted, so their nor2 is the toggle, and the xor2 applies it. The
router then ended with no violation.

Run p1 took the reset from the leaf of the m_axis reset tree nearest the
flop, net4754. Sign-off's electrical check failed at every corner in both
modes::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst place4765/X 9 (at most 8)

The tap now takes the nearest net of the tree that has fewer than 8 loads
(net4763, 33.4 um from RESET_B). Run p1 also showed that with every clock
wire unchanged the new wires moved clock arrivals by coupling, up to
1.0 ps at slow (u_fifo/m_axis_tdata[4], 0.4883 to 0.4893 ns), where they
ran on the track beside a clock wire: u_fifo/_0172_ beside
clknet_4_9_0_clk_fab for 27 um, for one. The route now runs in passes.
After each, every clock wire that a changed wire runs within two tracks of
for more than 1 um, outside 3 um of the changed nets' pins, gets a margin
of two tracks on each side in the scratch session, and the changed nets
are routed again, up to three passes. A margin over all clock wires at
once left the router with violations at pins it could no longer reach,
and a 1 um pin clearance for pins that the change does not connect did
the same; both were dropped.

Run p2 is the stage as committed. Its passes gave the margins to 14, then
24 clock wires, and the third pass left two runs of u_fifo/net4603 beside
clknet_4_10_0_u_fifo/g_word[3].word_clk within the pin windows of the
spare group::

    eco2_route: 10 nets routed, 24 clock wires held at a margin
    WIRE COMPARE PASS  20620 nets compared, 341179 segments compared, 0 differing (8 changed, 2 added and 0 removed left out); 2 special nets, 73379 components and 229 pins compared, none differing
    CLOCK COMPARE PASS  corner slow (slow_1p08V_125C): 2834 sinks compared, largest difference 0.7 ps at u_fifo/m_axis_tlast$_DFFE_PN0P_/CLK, 0 over 1.0 ps or unmatched
    CLOCK COMPARE PASS  corner typ (typ_1p20V_25C): 2834 sinks compared, largest difference 0.4 ps at u_fifo/m_axis_tlast$_DFFE_PN0P_/CLK, 0 over 1.0 ps or unmatched
    CLOCK COMPARE PASS  corner fast (fast_1p32V_m40C): 2834 sinks compared, largest difference 0.3 ps at u_fifo/m_axis_tdata[38]$_DFFE_PN0P_/CLK, 0 over 1.0 ps or unmatched

The clock comparison holds each arrival to within 1 ps, the resolution to
which sign-off and the integration notes give times. With the reset still
on net4754 the same passes kept the largest difference to 0.5 ps; with
the reset on net4763 it is 0.7 ps at slow, on nine sinks, by coupling
near the pins.

The first sign-off of run p2 (with the release bars) failed two checks:
frozen, because the configuration listed the layers that the change uses,
where the tool's ``layers`` names the layers held unchanged, and record,
because ``runs/signoff.csv`` had no row for the change. The configuration
now holds the netlist with the three spares and output172 as its only
allowed changes and the TopMetal layers unchanged, and the record was
written from run p2 with ``--record`` (with ``--only`` function, logic,
timing, layout and project, not with ``--release``). Its other 30 checks
passed, drc and lvs among them.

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
flop, net4754. Sign-off's crossings check failed because the qualified
crossing named the RTL register ``u_fifo.frame_parity``, which in the
layout is the spare flop ``spare_3_11_flop_0`` (the configuration now
names the flop), and its electrical check failed at every corner in both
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

Release runs
============

``make release`` ran in a fresh clone of commit 49e6611 with an empty
build folder, from 23:44 UTC on 24 December to 01:19 UTC on 25 December
2026, with the tile on cores 0 to 7 and the top on cores 7 to 14. It gave
SIGNOFF PASS for both levels, and 56 of its 57 own steps passed. The one
that failed, notes_registers, stopped before it measured anything, since
``scripts/port_registers.py`` found no folder for its listing in the
empty build::

    FileNotFoundError: [Errno 2] No such file or directory: 'build/integration_1_4/port_registers.txt'

Commit 31edf5e makes the folder at the start of the script, and
``make release`` ran again in a fresh clone of it (the release run,
01:16 to 03:01 UTC on 25 December 2026, same cores). Both runs built the same
layouts: the tile's GDS (6f22ae56...) and release 1.3's top (315e60fb...)
equal release 1.3's by ``eco/release_1_3.sha256``, and the changed top's
GDS (be8772a8...) and netlist (57d87823...) equal development run p2's.

Verdicts
========

The sign-off command's last lines in the release run::

    SIGNOFF PASS resolver_tile: 29 passed; not applicable: lock, frozen, macros, levels, faults
    SIGNOFF PASS bulldog_var_eco2: 31 passed; not applicable: lock, rebuilt, faults

and the run's own summary::

    steps that failed: none
    57 passed, 0 failed

The clone stood outside the project's workspace, so the sign-off left its
lock check out; ``signoff lock`` in the workspace, on the same locked
files, gave ``LOCK PASS``.

``make release`` ran again in a fresh clone of commit cf55141, which adds
the stated-rate test (``runs/stated_rate.rst``) as a listed miss, on
another machine of the same kind with an empty build folder (09:56 to
11:46 UTC on 25 December 2026, same cores). It gave the same two
SIGNOFF PASS lines with the same figures, and the own summary::

    steps that failed: none
    listed misses (signoff/pending): stated_rate
    57 passed, 0 failed, 1 listed misses

It ran once more in a fresh clone of commit 345c83d, in which both the
release script and CI take their step runner from ``scripts/steps.sh``
(11:46 to 13:27 UTC, beside a CI run), with the same verdicts, figures and
summary. In both runs the tile's GDS (6f22ae56...), release 1.3's top
(315e60fb...) and the changed top's GDS (be8772a8...) and netlist
(57d87823...) are those of the release run above.

The change's frozen figures in the release run::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 10
    PASS  frozen       13 of 13 items passed
            note: netlist: frozen.except allows 4 changes

The record check of the changed top compared the run with the rows of
``runs/signoff.csv``, which were written from development run p2 with
``--record`` (and ``--only`` function, logic, timing, layout and project),
on a database with the same GDS and netlist as the release run's.

Changed nets
============

The following table gives each net that the change routed, from
``scripts/change_nets.py`` and ``scripts/parity_paths.tcl`` (PATHS_NETS,
sign-off's slow parasitics) on the release run's databases, with its
pins and length before and after. Every other net kept its wires and vias
(``scripts/wire_compare.py``: 20,620 nets and 341,179 segments compared,
none differing, and the special nets, 73,379 components and 229 pins
equal).

==============================  ====  =======  ======================================  ==========  =========
Net                             Pins  Length   Layers (um)                             Before      Slew, slow
==============================  ====  =======  ======================================  ==========  =========
net172                          3     24.8     Metal2 4.2, Metal3 20.6                 4, 32.4     0.101 ns
net4763                         9     147.1    Metal2 60.8, Metal3 86.3                8, 108.1    0.370 ns
spare_3_11_scan                 4     208.1    Metal2 3.8, Metal3 97.9, Metal4 88.2,   2, 4.4      0.275 ns
                                               Metal5 18.2
spare_3_11_tiehi_0_net          8     35.3     Metal2 9.5, Metal3 25.8                 9, 49.6     0.003 ns
spare_3_11_tielo_0_net          7     27.8     Metal2 3.8, Metal3 24.0                 9, 24.8     0.002 ns
spare_3_11_tielo_1_net          6     22.4     Metal2 3.3, Metal3 19.1                 9, 35.4     0.002 ns
u_fifo/_0172_                   3     253.8    Metal2 83.0, Metal3 104.5, Metal4 66.4  2, 140.5    0.608 ns
u_fifo/frame_parity_next        2     21.8     Metal2 5.5, Metal3 16.3                 new         0.158 ns
u_fifo/frame_parity_toggle      2     5.6      Metal2 0.8, Metal3 4.8                  new         0.177 ns
u_fifo/net4603                  7     71.5     Metal2 19.4, Metal3 36.4, Metal4 0.8,   6, 30.1     0.199 ns
                                               Metal5 14.9
==============================  ====  =======  ======================================  ==========  =========

u_fifo/_0172_, driven by an a21oi_1, read 0.337 ns at slow in release 1.3
and now 0.608 ns, with its new 113 um leg to the nor2; sign-off's slew
check passes.

The following table gives the cells that the change uses, from the
stage's edit report, at the places where release 1.3 put them. The
taps are the nets of their buffer trees nearest the used pins that can
take one more load: u_fifo/net4603 for the inverted load (40.2 um from
the nor2's A) and net4763 for the reset (33.4 um from RESET_B).

======================  ================  =================  ==================================
Cell                    Master            Place (um)         Pins joined
======================  ================  =================  ==================================
spare_3_11_flop_0       sg13g2_sdfrbpq_1  621.60, 2196.18    D, RESET_B (CLK, SCD, SCE kept)
spare_3_11_xor2_0       sg13g2_xor2_1     604.80, 2196.18    A, B, X
spare_3_11_nor2_0       sg13g2_nor2_1     600.48, 2196.18    A, B, Y
output172               sg13g2_buf_1      719.04, 2283.12    A (from net172)
======================  ================  =================  ==================================

``runs/bulldog_var_parity.png`` shows the change's area with the used
cells in red and the changed wires in blue.

.. image:: bulldog_var_parity.png
   :width: 500

Clock arrivals
==============

``scripts/clock_insertion.tcl`` timed all 2,834 clock sinks (registers,
clock gates, SRAMs and tile clock pins) of release 1.3's top and of the
changed top, one corner a session. The largest difference was 0.7 ps at
slow (u_fifo/m_axis_tlast), 0.4 ps at typical and 0.3 ps at fast, within
the stage's 1 ps. Sign-off's clocks check of the changed top passes, with
clk_fab's port registers within 5.9 ps of their mean arrival (0.469 ns at
slow).

Antenna ratios
==============

The strict antenna check of the changed top's GDS passes with its largest
ratio 199.56, on the same gate as in release 1.3, and check_antennas finds
no violation. No diode was added. The following table, written by
``scripts/antenna_change.sh`` in the release run (generated, copied
unedited), gives every gate on a changed net before and after.

.. table:: Antenna ratios of the gates on the changed nets

   ==============================  =================================================  =============  ============  =====================  ====================  =====
   Net                             Gate                                               Strict before  Strict after  check_antennas before  check_antennas after  Flags
   ==============================  =================================================  =============  ============  =====================  ====================  =====
   ``net172``                      ``output172/A``                                    3.85           removed       9.37 (Metal3)          removed
   ``net172``                      ``u_fifo/_0685_/B``                                2.87           1.12          8.60 (Metal3)          9.68 (Metal3)
   ``net172``                      ``u_fifo/m_axis_tdata\[62\]$_DFFE_PN0P_/SCD``      4.80           4.58          8.60 (Metal3)          11.19 (Metal3)
   ``net4763``                     ``place4771/A``                                    4.78           7.10          9.90 (Metal3)          13.95 (Metal3)
   ``net4763``                     ``place4773/A``                                    5.30           5.38          10.43 (Metal3)         12.23 (Metal3)
   ``net4763``                     ``spare_3_11_flop_0/RESET_B``                      new            4.23          new                    8.27 (Metal3)
   ``net4763``                     ``u_fifo/m_axis_tdata\[44\]$_DFFE_PN0P_/RESET_B``  3.97           4.74          6.30 (Metal3)          8.78 (Metal3)
   ``net4763``                     ``u_fifo/m_axis_tdata\[45\]$_DFFE_PN0P_/RESET_B``  8.11           8.18          10.43 (Metal3)         12.23 (Metal3)
   ``net4763``                     ``u_fifo/m_axis_tdata\[47\]$_DFFE_PN0P_/RESET_B``  3.97           5.51          6.30 (Metal3)          9.55 (Metal3)
   ``net4763``                     ``u_fifo/m_axis_tdata\[48\]$_DFFE_PN0P_/RESET_B``  9.15           6.60          11.47 (Metal3)         10.64 (Metal3)
   ``net4763``                     ``u_fifo/m_axis_tlast$_DFFE_PN0P_/RESET_B``        3.53           3.53          13.28 (Metal3)         15.04 (Metal3)
   ``spare_3_11_scan``             ``output172/A``                                    new            8.24          new                    55.73 (Metal5)
   ``spare_3_11_scan``             ``spare_3_11_xor2_0/A``                            new            1.76          new                    5.72 (Metal5)
   ``spare_3_11_scan``             ``u_fifo/read_pointer\[0\]$_DFFE_PN0P_/SCD``       2.45           3.09          4.22 (Metal2)          130.88 (Metal5)
   ``spare_3_11_tiehi_0_net``      ``spare_3_11_flop_0/RESET_B``                      4.48           removed       4.86 (Metal3)          removed
   ``spare_3_11_tiehi_0_net``      ``spare_3_11_gate_0/GATE``                         3.40           3.87          6.10 (Metal3)          5.95 (Metal3)
   ``spare_3_11_tiehi_0_net``      ``spare_3_11_nand2_0/A``                           1.60           1.32          4.91 (Metal3)          4.02 (Metal3)
   ``spare_3_11_tiehi_0_net``      ``spare_3_11_nand2_0/B``                           1.53           1.25          4.91 (Metal3)          4.02 (Metal3)
   ``spare_3_11_tiehi_0_net``      ``spare_3_11_nand2_1/A``                           1.88           1.19          5.19 (Metal3)          3.89 (Metal3)
   ``spare_3_11_tiehi_0_net``      ``spare_3_11_nand2_1/B``                           1.53           1.12          4.91 (Metal3)          3.89 (Metal3)
   ``spare_3_11_tiehi_0_net``      ``spare_3_11_nand3_0/A``                           1.73           2.12          4.98 (Metal3)          4.75 (Metal3)
   ``spare_3_11_tiehi_0_net``      ``spare_3_11_nand3_0/B``                           1.69           2.07          4.98 (Metal3)          4.75 (Metal3)
   ``spare_3_11_tielo_0_net``      ``spare_3_11_a21oi_0/A1``                          1.31           1.56          2.59 (Metal3)          3.41 (Metal3)
   ``spare_3_11_tielo_0_net``      ``spare_3_11_a21oi_0/A2``                          1.12           1.36          2.59 (Metal3)          3.41 (Metal3)
   ``spare_3_11_tielo_0_net``      ``spare_3_11_buf_0/A``                             1.37           1.38          2.70 (Metal3)          3.28 (Metal3)
   ``spare_3_11_tielo_0_net``      ``spare_3_11_buf_1/A``                             1.37           1.38          2.70 (Metal3)          3.28 (Metal3)
   ``spare_3_11_tielo_0_net``      ``spare_3_11_inv_0/A``                             0.56           0.56          2.32 (Metal3)          2.89 (Metal3)
   ``spare_3_11_tielo_0_net``      ``spare_3_11_inv_1/A``                             0.56           0.56          2.32 (Metal3)          2.89 (Metal3)
   ``spare_3_11_tielo_0_net``      ``spare_3_11_nor2_0/A``                            1.05           removed       2.62 (Metal3)          removed
   ``spare_3_11_tielo_0_net``      ``spare_3_11_nor2_0/B``                            1.06           removed       2.62 (Metal3)          removed
   ``spare_3_11_tielo_1_net``      ``spare_3_11_a21oi_0/B1``                          1.22           1.22          3.08 (Metal3)          3.51 (Metal3)
   ``spare_3_11_tielo_1_net``      ``spare_3_11_flop_0/D``                            1.97           removed       3.48 (Metal3)          removed
   ``spare_3_11_tielo_1_net``      ``spare_3_11_mux2_0/A0``                           1.80           1.80          3.32 (Metal3)          3.75 (Metal3)
   ``spare_3_11_tielo_1_net``      ``spare_3_11_mux2_0/A1``                           3.30           3.30          3.32 (Metal3)          3.75 (Metal3)
   ``spare_3_11_tielo_1_net``      ``spare_3_11_mux2_0/S``                            1.27           0.79          3.32 (Metal3)          3.26 (Metal3)
   ``spare_3_11_tielo_1_net``      ``spare_3_11_nand3_0/C``                           1.16           1.16          3.08 (Metal3)          3.50 (Metal3)
   ``spare_3_11_tielo_1_net``      ``spare_3_11_xor2_0/A``                            0.72           removed       2.80 (Metal3)          removed
   ``spare_3_11_tielo_1_net``      ``spare_3_11_xor2_0/B``                            1.19           removed       2.80 (Metal3)          removed
   ``u_fifo/_0172_``               ``spare_3_11_nor2_0/B``                            new            21.40         new                    46.64 (Metal4)
   ``u_fifo/_0172_``               ``u_fifo/_0679_/A2``                               5.28           70.29         92.52 (Metal4)         95.42 (Metal4)
   ``u_fifo/frame_parity_next``    ``spare_3_11_flop_0/D``                            new            3.45          new                    17.18 (Metal3)
   ``u_fifo/frame_parity_toggle``  ``spare_3_11_xor2_0/B``                            new            1.38          new                    2.81 (Metal3)
   ``u_fifo/net4603``              ``spare_3_11_nor2_0/A``                            new            15.65         new                    17.24 (Metal5)
   ``u_fifo/net4603``              ``u_fifo/_0643_/B``                                3.06           3.23          5.16 (Metal3)          8.31 (Metal5)
   ``u_fifo/net4603``              ``u_fifo/_0653_/B``                                2.19           0.46          4.28 (Metal3)          13.57 (Metal5)
   ``u_fifo/net4603``              ``u_fifo/_0654_/A2``                               1.49           2.88          3.50 (Metal3)          7.87 (Metal5)
   ``u_fifo/net4603``              ``u_fifo/_1150_/A1``                               1.87           1.87          3.68 (Metal3)          6.65 (Metal5)
   ``u_fifo/net4603``              ``u_fifo/_1170_/A2``                               3.98           4.15          5.16 (Metal3)          8.31 (Metal5)
   ==============================  =================================================  =============  ============  =====================  ====================  =====

Two existing gates took most of the new metal, as the plan's review
expected (R14-1): u_fifo/_0679_/A2 on u_fifo/_0172_ rose from 5.28 to
70.29 in the strict check, and u_fifo/read_pointer[0]/SCD on the parity
flop's Q net from 4.22 to 130.88 in check_antennas (Metal5). Both stay
within 200.

Release 1.3 to 1.4
==================

The following table gives the main figures of release 1.3's run and of
the release run. Setup and hold are the sign-off figures (the top by the
tiles' views), the flat figures are the project's flat timing over modes
func and shift with the platform's (0.1.3) and the kit's (0.1.4) cell
Liberty, and the new paths' slack comes from ``scripts/parity_paths.tcl``
with sign-off's parasitics.

=====================================  ==================  ==================
Figure                                 Release 1.3         Release 1.4
=====================================  ==================  ==================
Setup, top, slow (ns)                  +0.306              +0.306
Hold, top, fast (ns)                   +0.100              +0.100
Flat setup, 0.1.3 / 0.1.4 (ns)         +0.306 / +0.103     +0.306 / +0.103
Flat hold, 0.1.3 / 0.1.4 (ns)          +0.058 / +0.031     +0.058 / +0.031
Tile to spine, flat (ns)               +1.739 / +0.180     +1.739 / +0.180
m_axis_tready setup / hold (ns)        +2.443 / +0.190     +2.443 / +0.190
Load to the parity flop (ns)           n/a                 +3.409 / +0.414
Bit 62 through the xor (ns)            n/a                 +5.574 / +0.893
Parity feedback (ns)                   n/a                 +8.526 / +0.294
Parity flop to m_axis_tdata[61] (ns)   n/a                 +4.393 / +0.217
Power, typical (mW)                    125.09              125.09
Clock power (mW)                       12.09               12.09
Static drop, top (worst rail)          0.145%              0.145%
Current density, top (of the limit)    0.351               0.351
Strict antenna, top                    199.56              199.56
Cells added, removed, resized, moved   n/a                 0, 0, 0, 0
Nets routed again                      n/a                 10
Top scan chains, longest               43, 273             43, 273
Frame of 256 detections (cycles)       22,114              22,114
=====================================  ==================  ==================

The new paths' setup is at slow in mode func against the 10 ns clk_fab
period, and their hold at fast; the parity port path is held to the
result stream's 4.5 ns budget. In mode shift the same paths read +27.006
(load), +38.055 (bit 62), +37.626 (feedback) and +34.993 ns (port) of
setup, with the hold figures of mode func. The tile is release 1.3's, so its figures
(setup +0.807, hold +0.038 ns) stand.

Not run or left open
====================

- The kit's density rules ran on both levels' GDS and fail, since neither
  level has metal or Activ fill (7 rules on the tile, 12 on the top, each
  listed in ``signoff/pending`` with its figure). The extra DRC rules
  (862 rules with the main deck) gave no marker at either level.
- Flat hold stays below release 1.1's flat figures (+0.058 and +0.031 ns
  against +0.071 and +0.043 ns); the worst paths are the tiles' own
  scan-data inputs, which this release does not change.
- ``tests/feeder_reset`` runs on release 1.3's RTL in CI and has no patch
  for the patched copy, whose bit 61 it does not expect (R14-10).
- The plan's rule that a branch leaves a tapped net on its highest layer
  was not applied as such: each tapped net was routed again whole, and
  the table above gives what that did to its gates.

.. ===========================================================================
.. release_1_0.rst
.. Release 1.0: make release and make handoff from a clean clone
.. ===========================================================================

===========
Release 1.0
===========

Run
===

``make release`` (``make signoff`` with ``signoff run --release`` at both
levels) ran in a fresh clone of commit 577daa9, with an empty build folder,
from 08:38:46 to 09:39:31 UTC on 23 December 2026. The tile's stages used
cores 0 to 7 and the top's cores 7 to 14, eight threads each. Every stage
was built in that run: the tile from synthesis to GDS, its hand-off views,
its sign-off and own checks, its timing views for the top, then the top
from synthesis through global route, detailed route and the ECO stage to
GDS, its hand-off views, its sign-off, its own checks and the hand-off
folder (``make handoff`` as the run's last step). No step was rerun by
hand, and the tree was clean.

Verdicts
========

The sign-off command's last lines::

    SIGNOFF PASS resolver_tile: 30 passed; not applicable: frozen, macros, levels, faults
    SIGNOFF PASS bulldog_var: 32 passed; not applicable: frozen, faults

and the run's own summary::

    steps that failed: none
    31 passed, 0 failed

At a release of over 10,000 cells the sign-off command leaves out the
kit's extra DRC rules, and says so in its drc check. The top's record
check passed against ``runs/signoff.csv`` (16 of 16 figures), and its
rebuilt check found the six committed views of each level equal to the
ones the run built.

The following table gives the main figures of both sign-off runs. The
top's timing is by the tiles' Liberty views.

==============================  ==================  ==================
Figure                          resolver_tile       bulldog_var
==============================  ==================  ==================
Setup slack, slow (ns)          +0.713              +0.105
Hold slack, fast (ns)           +0.033              +0.052
Hold slack, slow (ns)           +0.182              +0.236
Shift-mode setup, slow (ns)     +32.220             +29.214
Port skew (ns)                  0.178               0.256
Clock arrival, mean, slow (ns)  1.462               2.536
Placed cells                    15,688              29,351
Cell area (um2)                 255,493             457,485
Die area (um2)                  398,932             3,207,983
Router violations, DRC          0, clean            0, clean
LVS                             clean               clean
Static IR drop, worst rail      0.099%              0.146%
Power, typical (mW)             23.27               126.19
Frame of 256 detections         22,079 cycles       22,079 cycles
Line and branch coverage        100%, 100%          99.9%, 99.1%
Mutants caught, all / control   100%, 90%           90%, 85%
==============================  ==================  ==================

Own checks
==========

The following table gives the project's own steps in the same run.

===============================  ==================================================  ======
Check                            Result                                              Status
===============================  ==================================================  ======
Scan shift, tile                 8 chains of 217 and 218 flops, 1,738 scan cells     pass
Scan shift, top                  43 chains, longest 286, 9,892 scan cells            pass
Four-state reset, tile and top   no checked output unknown after reset               pass
Current density, tile            0 of 167,764 items over, worst 0.409 (Metal1)       pass
Current density, top             0 of 356,638 items over, worst 0.398 (Metal1)       pass
Strict antenna, tile             no marker, worst ratio 193.34 of 200 (Metal3)       pass
Strict antenna, top (merged)     no marker, worst ratio 195.07 of 200 (Metal3)       pass
Flat timing, tile alone          0.1.3: +0.713 / +0.033 ns; 0.1.4: +0.628 /          pass
                                 +0.005 ns
Flat timing, top, all paths      0.1.3: +0.113 / +0.052 ns; 0.1.4: +0.052 /          pass
                                 +0.009 ns
Flat timing, tile to spine       0.1.3: +1.898 / +0.233 ns; 0.1.4: +1.760 /          pass
                                 +0.195 ns
Flat timing, spine to tile       0.1.3: +1.541 / +0.151 ns; 0.1.4: +1.429 /          pass
                                 +0.115 ns
Reduction latency                6 cycles against the bound of 7; the run with a     pass
                                 bound of 5 fails as it must
Utilization, tile and top        68.7% and 44.4% of the core less the macros         figure
Clock insertion, top (slow)      registers 2.447 to 2.932 ns late, SRAM clock pins   figure
                                 2.506 to 2.949 ns late
Hand-off                         24 files with sizes and SHA-256, commit 577daa9,    pass
                                 tree clean
Bad inputs                       flat timing, utilization, current density and       pass
                                 antenna scripts each rejected theirs
===============================  ==================================================  ======

Flat timing figures are setup at slow and hold at fast over modes func
and shift, with the platform's cell Liberty (0.1.3) and the kit's (0.1.4).

Worst paths
===========

The following excerpts come from the sign-off reports of this run
(``scripts/worst_paths.py``), one for each level, mode and judged corner.

Tile, func and shift, setup at slow (+0.713 ns, +32.220 ns in shift)::

    start  rst_core_n (input port)
    end    offset[321]$_DFF_PN0_ (recovery check)
    start reached at 4.535 ns (launch clock and the 3.0 ns reset budget)
    data path 3.076 ns: input46 (buf_1) 1.146, place4270 (buf_16) 0.524,
                        fanout4271 (buf_1) 0.427, place4196 (buf_2) 0.416
    library recovery time -0.324 ns

The reset's fan-out limits it: four buffer levels carry the port to the
reset pin of every register in the tile within what the 3.0 ns budget
leaves.

Tile, func and shift, hold at fast (+0.033 ns)::

    start  ctl_valid[0] (input port)
    end    valid[0]$_DFF_PN0_
    data path 0.057 ns: input44 (buf_1) 0.054
    capture clock 0.677 ns, uncertainty +0.050 ns, hold time -0.099 ns

The input budget counts from a reference clock arrival of 0.604 ns, and
this register's clock arrives 0.073 ns later, so the 50 ps hold
uncertainty takes most of the path's margin.

Top, func, setup at slow (+0.105 ns)::

    start  s_axis_tdata[32] (input port, 4.9 ns budget)
    end    u_ingest/pin_data[32]$_DFF_PN0_
    start reached at 7.563 ns (reference clock arrival and the 4.9 ns input delay)
    data path 1.262 ns: input1370 (buf_1) 1.095
    capture clock 9.774 ns, uncertainty -0.226 ns, setup time -0.618 ns

The snapshot interface's budget leaves 2.6 ns inside the block, and the
input buffer's wire from the south pin to the ingest register takes most
of it.

Top, shift, setup at slow (+29.214 ns)::

    start  rst_core_n (input port)
    end    u_fifo/m_axis_tdata[6]$_DFFE_PN0P_ (clk_fab, bounded crossing)
    data path 4.752 ns in 16 cells, largest u_fifo/_0630_ (a21oi_1) 0.649
    library setup time -0.371 ns

Top, func and shift, hold at fast (+0.052 ns)::

    start  u_ingest/store_even_data[22]$_DFF_PN0_
    end    u_sram_s4/u_macro A_DIN[22]
    data path 0.483 ns: Q 0.230, place7763 (buf_1) 0.156,
                        u_sram_s4/place7761 (buf_1) 0.096
    capture clock 1.190 ns, uncertainty +0.050 ns, SRAM hold time +0.300 ns

The SRAM's data hold time of 0.30 ns at fast binds, and the ECO's hold
margin of 0.05 ns sets the slack.

ECO and global route
====================

The top's global route ended without overflow, and legalization placed
218 repair cells, 8 of them more than 50 um from where repair put them
(farthest 516 um). After the ECO the worst setup slack through any of the
eight is +2.456 ns (``wire9623``, slow_kit corner). The ECO placed 34
diodes beside gates near the antenna limit and 61 beside input ports,
buffered 28 SRAM pins, sized up 12 buffers and inverters, made 3 delay
cells plain buffers, and touched 500 cells and 841 nets in all.

Hand-off
========

``build/handoff/MANIFEST.txt`` of this run lists 24 files, each with its
size and SHA-256, and commit 577daa9 with a clean tree. The text views
among them equal the committed ``views/``. The following table gives the
rest.

========================================  ===========  ==================
File                                      Bytes        SHA-256, first 16
========================================  ===========  ==================
gds/bulldog_var.gds                       55,100,180   08ee0589c7c19c6c
gds/resolver_tile.gds                     17,924,134   8026416feb003d09
netlist/bulldog_var.lvs.v                 9,145,430    8ad52655e2f99c0e
netlist/bulldog_var.v                     5,281,029    e988bc50ac3a6051
netlist/resolver_tile.lvs.v               3,424,574    3737bb8362c51730
netlist/resolver_tile.v                   2,060,396    256d18710b3b987b
spef/bulldog_var_slow_1p08V_125C.spef     29,200,440   0e3b0a9ef89f9ccc
spef/bulldog_var_typ_1p20V_25C.spef       29,200,437   89c0bc6d4ccecbc5
spef/bulldog_var_fast_1p32V_m40C.spef     29,200,440   30be7ac33dacdb70
spef/resolver_tile_slow_1p08V_125C.spef   15,958,691   efe00e01d2cb0119
spef/resolver_tile_typ_1p20V_25C.spef     15,958,688   a350a9079e1921a9
spef/resolver_tile_fast_1p32V_m40C.spef   15,958,691   1713974e0fe46313
========================================  ===========  ==================

The top's GDS holds the tile's layout, and 49 cells that it shares with
the tile carry some shapes twice from the flow's GDS merge; the geometry
is unchanged, and it is the GDS that sign-off read.

Picture
=======

``runs/bulldog_var_merged.png`` (``make -C flow/bulldog_var merged_view
FLOW_VARIANT=eco``) shows Metal2 to Metal5 of this run's top GDS with the
tiles merged, and the SRAMs as outlines.

Not checked
===========

The kit's extra DRC rules were left out by the release bar. Capture in
scan mode is not simulated, and a change of scan_en or test_mode is not
timed. The top's mutants 3, 7, 21, 93, 95 and 101 survive, shown
unobservable at the ports in ``mutant_survivors.rst``, which also lists
the bench's zero-delay wait hang.

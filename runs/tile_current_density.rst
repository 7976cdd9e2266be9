.. ===========================================================================
.. tile_current_density.rst
.. DC current density of the tile's supply grid
.. ===========================================================================

====================================
resolver_tile supply current density
====================================

Run
===

The check read the sign-off run of resolver_tile in
``build/signoff/resolver_tile`` (signoff 1.6d, verdict PASS, written at
21:50 UTC on 22 December 2026) with ``scripts/current_density.py`` of commit
da84e33::

    scripts/current_density.py build/signoff/resolver_tile \
        --lef /opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

==============================  ================================
Input                           MD5
==============================  ================================
``ir/VDD.current.csv``          466041a6fb7357d191737c7d14c5f89c
``ir/VSS.current.csv``          0a4447534133c50bbc3af5689b165cc6
``layout/final.def``            c09d3e7c8c3571d1ec1e18da0459b3f1
``sg13g2_tech.lef``             d95a768abd4c8bb002a06cfa6a4419a4
==============================  ================================

The currents are those of the sign-off run's static IR analysis. It spreads
the power of the workload on the final netlist at the typical corner (the
default, since ``signoff/resolver_tile.toml`` names no power corner), 23.27 mW
in that run, over the grid at a 1.2 V supply. Peaks within the workload,
other corners and higher temperatures are not in these figures.

Each wire segment takes the width of the DEF supply wire that holds both of
its nodes, and its current in mA per um is held against the layer's
``DCCURRENTDENSITY AVERAGE``. Each via row is matched to the DEF via at
either node, or to the nearest via of that cut layer within 5 um, and its
current is shared among the via's cuts. The kit gives every layer a single
limit, 1 mA/um on Metal1, 2 mA/um on Metal2 to Metal5 and 0.4 mA per cut on
Via1 to Via4, so no width table was used.

Results
=======

No segment or via is over its limit. The worst ratio is 0.41, on Metal1.

==========  =======  ========  =======  ============
Layer       Items    At pins   Limit    Worst ratio
==========  =======  ========  =======  ============
Metal1      154,142  23,911    1.000    0.4093
Via1        2,255    0         0.400    0.0363
Via2        2,255    0         0.400    0.0363
Via3        2,255    0         0.400    0.0363
Metal4      2,607    0         2.000    0.0361
Via4        374      0         0.400    0.0346
Metal5      3,876    0         2.000    0.0000
==========  =======  ========  =======  ============

The Metal1 figure comes from segments that the grid model draws inside cell
supply pins, which the DEF does not describe. These are taken at the
layer's minimum width of 0.16 um, which overstates their density. On the
0.44 um rails themselves the worst ratio was 0.1538, found by the same
command with ``--show 200000``. Metal5 carries no current because the sign-off
run feeds the grid on the tile's Metal5 pins, so every Metal5 node is a feed
point.

The tool's own lines were the following::

    layer        items at pins  over   limit   worst
    Metal1      154142   23911     0   1.000  0.4093
    Via1          2255       0     0   0.400  0.0363
    Via2          2255       0     0   0.400  0.0363
    Via3          2255       0     0   0.400  0.0363
    Metal4        2607       0     0   2.000  0.0361
    Via4           374       0     0   0.400  0.0346
    Metal5        3876       0     0   2.000  0.0000

    current density: PASS, 0 of 167764 items over the limit, worst ratio 0.4093 on Metal1

Rejected inputs
===============

``tests/current_density/run.sh`` runs the check on three small inputs with a
hand-written DEF of one Metal1 rail, one Metal2 strap and one Via1 array, and
expects each to fail. It exited 0 with these lines::

    current density: FAIL, 1 of 3 items over the limit, worst ratio 1.1364 on Metal1
    current density: ERROR tests/current_density/VDD.no_current.csv: missing columns Current
    current density: ERROR GatPoly: no DCCURRENTDENSITY in the LEF
    current density bad inputs: PASS, all three rejected

The first input puts 0.5 mA on the 0.44 um rail (1.14 mA/um against 1 mA/um)
and exits 1. The other two exit 2.

Limitations
===========

The DEF gives no width for segments inside cell pins, so those use the
layer's minimum width. Cut limits are read per cut, as the kit writes them,
and ``CUTAREA`` tables are refused rather than applied. Vias are matched by
position, so a via whose nodes lie more than 5 um from it fails the check
instead of being judged.

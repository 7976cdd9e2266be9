.. ===========================================================================
.. drc_extra.rst
.. Kit's extra DRC and density rules on tile and top
.. ===========================================================================

=====================
Kit's extra DRC rules
=====================

Runs
====

A release sign-off leaves the kit's extra DRC rules out for a block of
over 10,000 cells, and says so in its drc check::

    note: the kit's extra rules were not run: this is a release of over 10,000 cells

The extra rules were therefore run by the sign-off's drc check alone,
without ``--release``, each into a folder of its own::

    signoff run signoff/resolver_tile.toml --only drc --out build/signoff/tile_drc_extra
    signoff run signoff/bulldog_var_eco1.toml --only drc --out build/signoff/top_drc_extra

The tile of release 1.2 is that of release 1.1 (GDS SHA-256
cd52f907436313ec...). The top was checked on the GDS of ECO run e4,
which holds the same cells as run e5 apart from the ECO's cone (Tie-flag
ECO: runs e1 to e5).

Results
=======

The following table gives both runs.

=========  ===============  =====================  ========  ==========
Level      GDS              Rules                  Markers   Check time
=========  ===============  =====================  ========  ==========
Tile       release 1.1      862 (590 main, 272     0         312 s
                            extra)
Top        ECO run e4       862                    0         1,155 s
=========  ===============  =====================  ========  ==========

On the tile all eight marker databases are empty. The top's run
ended with::

    PASS  drc          3 of 3 items passed, 1155 s
            note: black boxes, not checked inside: resolver_tile
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Release 1.2
===========

The same check then ran on the top's GDS of the release run of commit
13c4e6e (01:39 to 01:56 UTC on 24 December 2026, in that run's build,
``--out build/signoff/top_drc_extra``), whose SHA-256 (273f83d9...) equals
run e5's and that of the release run of commit f0b3b36::

    PASS  drc          3 of 3 items passed, 1005 s

The deck ran 862 rules and found no marker. The tile inside it is a black
box there, and its own run above covers it: the release runs rebuild the
same tile GDS (cd52f907...).

Release 1.4
===========

Release 1.4 changes only the top's metal, and its tile is release 1.3's.
Two configurations turn on the kit's extra rules and its density rules
over each level's own configuration, and the release script runs them
with ``--only drc``. ``signoff/resolver_tile_decks.toml`` includes
``signoff/resolver_tile.toml``, and ``signoff/bulldog_var_eco2_decks.toml``
includes ``signoff/bulldog_var_eco2.toml``. Each adds this table::

    [decks]
    density     = true
    extra_rules = true

The changed top's GDS was not final when these runs were made, so the
same table was run on release 1.3's top instead, to learn its time and
density. That run used a temporary configuration outside the repository,
which includes ``signoff/bulldog_var.toml`` and adds the same table, and
is named after its file (top13) in its verdict. Both runs ran one after
the other on two cores on 24 December 2026, the tile from 21:34 to 21:52
UTC and the top from 21:52 to 22:37 UTC::

    taskset -c 13-14 signoff run signoff/resolver_tile_decks.toml --only drc --out build/signoff/tile_decks
    taskset -c 13-14 signoff run /tmp/decks/top13.toml --only drc --out build/signoff/top_decks_1_3

The following table gives both runs. The GDS of each is the one that
release 1.3 handed off, and each report lists it with that SHA-256.

=====  ======================  ====================  =========  =========  ==========
Level  GDS                     Rules                 Main and   Density    Check time
                                                     extra
                                                     markers    markers
=====  ======================  ====================  =========  =========  ==========
Tile   release 1.3             862, and 37 density   0          7          1,086 s
       (6f22ae56c010aa6b...)
Top    release 1.3             862, and 37 density   0          68         2,672 s
       (315e60fb366a9b80...)
=====  ======================  ====================  =========  =========  ==========

Both runs failed on density alone::

    FAIL  drc          3 of 10 items passed, 1086 s
    FAIL  drc          3 of 15 items passed, 2672 s

The first line is the tile's, the second the top's. On the tile the
marker databases of the main and extra rules (front, back, extra) are
empty, and on the top so are all four of them (front, wells, back,
extra). The extra rules alone took 1,039 s on the tile and 2,529 s on the
top by KLayout's own times, where the top's ran beside its other tables.
The top's run again treats the tile and the SRAMs as black boxes for the
main and extra rules, and takes the tile's drc and lvs from an earlier
tile run that passed on the same GDS
(``build/signoff/resolver_tile/report.json``).

Density
=======

The flow adds no fill, so both levels fall below the kit's minimum
densities. Every marker is a minimum. No maximum, GatPoly or slit rule
flagged. The top's figures count every shape in its GDS, the four tiles
and the nine SRAMs included, since the GDS holds their layout.

The following table gives each layer's density over the level's outline
(tile 502.56 x 793.80 um, top 1,386.72 x 2,313.36 um) from each run's
density log, with the rule that flagged it.

=========  ===========  ======  ========  ========  ==================
Layer      Minimum (%)  Rule    Tile (%)  Top (%)   Flagged on
=========  ===========  ======  ========  ========  ==================
Activ      35.00        AFil.g  36.06     32.94     top
GatPoly    15.00        GFil.g  19.59     20.23
Metal1     35.00        M1.j    30.23     27.59     tile and top
Metal2     35.00        M2.j    11.83     14.55     tile and top
Metal3     35.00        M3.j    15.86     17.56     tile and top
Metal4     35.00        M4.j    17.31     18.93     tile and top
Metal5     35.00        M5.j    7.40      7.90      tile and top
TopMetal1  25.00        TM1.c   0.00      13.10     tile and top
TopMetal2  25.00        TM2.c   0.00      16.38     tile and top
=========  ===========  ======  ========  ========  ==================

The window rules take 800 x 800 um windows in steps of 400 um. The top
holds 15 of them, and Metal2 to Metal5 fall below their 25% minimum in
every one. The following table gives the range over the windows. The
lowest window of each layer is (400, 1513.36) to (1200, 2313.36) at the
top edge, and the highest is (0, 0) to (800, 800).

=======  ==============  ===========  ============
Rule     Windows failed  Lowest (%)   Highest (%)
=======  ==============  ===========  ============
M2Fil.h  15 of 15        11.34        19.80
M3Fil.h  15 of 15        13.67        23.58
M4Fil.h  15 of 15        14.96        22.45
M5Fil.h  15 of 15        5.19         11.28
=======  ==============  ===========  ============

The Activ and Metal1 windows pass. The tile's outline is smaller than one
window, and the deck keeps only windows inside the outline, so the window
rules judged nothing on the tile alone. Its area is judged in the top's
windows.

Not checked
===========

Release 1.2's runs did not check density. The top's runs treat the tiles
and the SRAMs as black boxes for the main and extra rules, so the tile's
own run covers the tiles, and the SRAMs are the kit's. Release 1.2's top
result is that of run e4, not of the release.

For release 1.4 the changed top's GDS was not checked here. The release
run checks it with ``signoff/bulldog_var_eco2_decks.toml``, and the top's
figures above are release 1.3's. The tile's run covers release 1.4's
tile, whose GDS is release 1.3's. No fill was added or tried, and no
layout was changed, so both configurations fail on density until the top
carries fill.

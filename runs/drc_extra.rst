.. ===========================================================================
.. drc_extra.rst
.. Kit's extra DRC rules on tile and top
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

Not checked
===========

Density was not checked at either level. The top's run treats the tiles
and the SRAMs as black boxes, so the tile's own run above covers the
tiles, and the SRAMs are the kit's. The top's result is that of run e4,
not of the release.

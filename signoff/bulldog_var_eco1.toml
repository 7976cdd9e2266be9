# ============================================================================
# bulldog_var_eco1.toml
# Sign-off configuration of the tie-flag ECO top
# ============================================================================

include  = "signoff/bulldog_var.limits.toml"
design   = "build/eco1/src/design.json"
patience = 4

[vars]
tile_views = "build/bulldog_var/tile_views"

[[mode]]
name = "func"
sdc  = ["constraints/bulldog_var.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bulldog_var.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "resolver_tile"
lef  = "$tile_views/resolver_tile.lef"
gds  = "build/resolver_tile/results/ihp-sg13g2/resolver_tile/base/6_final.gds"
lib  = { slow = "$tile_views/resolver_tile_slow.lib", typical = "$tile_views/resolver_tile_typ.lib", fast = "$tile_views/resolver_tile_fast.lib" }

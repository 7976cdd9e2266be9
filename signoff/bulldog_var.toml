# ============================================================================
# bulldog_var.toml
# Sign-off configuration of the Bulldog-VAR top level
# ============================================================================

include = "signoff/bulldog_var.limits.toml"
design  = "design.json"
patience = 4

[vars]
tile_views = "build/bulldog_var/tile_views"

[files]
synth = "build/bulldog_var/results/ihp-sg13g2/bulldog_var/base/1_2_yosys.v"
odb   = "build/bulldog_var/results/ihp-sg13g2/bulldog_var/base/6_final.odb"
gds   = "build/bulldog_var/results/ihp-sg13g2/bulldog_var/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/bulldog_var.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bulldog_var.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The tile is a hardened block, placed by its abstract and timed by one view
# per corner written from its own database.
[[macro]]
name = "resolver_tile"
lef  = "$tile_views/resolver_tile.lef"
gds  = "build/resolver_tile/results/ihp-sg13g2/resolver_tile/base/6_final.gds"
lib  = { slow = "$tile_views/resolver_tile_slow.lib", typical = "$tile_views/resolver_tile_typ.lib", fast = "$tile_views/resolver_tile_fast.lib" }

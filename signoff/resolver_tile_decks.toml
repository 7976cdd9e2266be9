# ============================================================================
# resolver_tile_decks.toml
# Tile sign-off with extra DRC and density rules
# ============================================================================

# Release runs of this size leave out the kit's extra and density rules
include = "signoff/resolver_tile.toml"

[decks]
density     = true
extra_rules = true

# ============================================================================
# bulldog_var_eco2_decks.toml
# Frame-parity top with extra DRC and density rules
# ============================================================================

# Release runs of this size leave out the kit's extra and density rules
include = "signoff/bulldog_var_eco2.toml"

[decks]
density     = true
extra_rules = true

# ============================================================================
# bulldog_var.toml
# Sign-off configuration of the Bulldog-VAR top level
# ============================================================================

include = "signoff/bulldog_var.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/bulldog_var/results/ihp-sg13g2/bulldog_var/base/1_synth.v"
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

# ============================================================================
# resolver_tile.toml
# Sign-off configuration of the resolver tile
# ============================================================================

include = "signoff/resolver_tile.limits.toml"
design  = "designs/resolver_tile.json"

[files]
synth = "build/resolver_tile/results/ihp-sg13g2/resolver_tile/base/1_2_yosys.v"
odb   = "build/resolver_tile/results/ihp-sg13g2/resolver_tile/base/6_final.odb"
gds   = "build/resolver_tile/results/ihp-sg13g2/resolver_tile/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/resolver_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/resolver_tile.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Spine inputs: 4.0 ns outside the tile
[[timing.port]]
name = ["ctl_*"]
input_ns = [0.0, 4.0]
against = "mean"

# Lane sums: 5.0 ns outside the tile
[[timing.port]]
name = ["lane_sum*"]
output_ns = [0.0, 5.0]
against = "mean"

# Scan, test and reset: 3.0 ns
[[timing.port]]
name = ["scan_*", "rst_core_n"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
against = "mean"

# Every port: a mid-size repeater drives it, and a repeater's input and its wire load it
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# ============================================================================
# Macros and inserted test logic
# ============================================================================

# The tile is tested where it stands, by the top's bench, whose RTL holds the
# buffer SRAMs.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# ============================================================================
# Coverage
# ============================================================================

[[coverage.exclude]]
module = "phasor_table"
text   = ["default: quarter_cosine"]
reason = "the folded angle is 0 to 64, so no other value reaches the case"

# ============================================================================
# Committed views
# ============================================================================

# make -C flow/bulldog_var tile_handoff_views writes them before this run.
[[rebuilt]]
committed = "views/resolver_tile.lef"
built     = "build/handoff/views/resolver_tile.lef"

[[rebuilt]]
committed = "views/resolver_tile_*.lib"
built     = "build/handoff/views/resolver_tile_*.lib"

[[rebuilt]]
committed = "views/resolver_tile_*.sdc"
built     = "build/handoff/views/resolver_tile_*.sdc"

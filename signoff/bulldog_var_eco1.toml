# ============================================================================
# bulldog_var_eco1.toml
# Sign-off configuration of the tie-flag ECO top
# ============================================================================

include  = "signoff/bulldog_var.limits.toml"
design   = "build/eco1/src/design.json"
patience = 4

# The ECO top is its own variant; release 1.1's routed top stays in the
# variant eco, from which the ECO starts.
[vars]
tile_views = "build/bulldog_var/tile_views"
results    = "build/bulldog_var/results/ihp-sg13g2/bulldog_var"
final      = "eco1"

[files]
synth = "$results/eco1_synth/1_2_yosys.v"
odb   = "$results/$final/6_final.odb"
gds   = "$results/$final/6_final.gds"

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

# ============================================================================
# Frozen from release 1.1
# ============================================================================

# The ECO starts from release 1.1's routed top, which make rebuilds and
# holds to release 1.1's hashes first. Its five flag flops join the built
# clock tree at leaf buffers of their stages' gated clocks, so they are new
# sinks of that tree.
[frozen]
start  = "$results/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_reduction/group_tie*", "u_reduction/cycle_tie*", "u_reduction/best_tie*"]
reason = "the tie flag's five added flops are sinks of the stage clocks that the ECO hangs them from"

# ============================================================================
# Goals of release 1.2
# ============================================================================

# Release 1.1's goals stand, and the ECO adds at most the bound that the
# specification derives from the plan's count.
[[goal]]
figure = "placed_cells"
max    = 22500

[[goal]]
figure = "power_mw"
max    = 126.19

# The specification derives the bound on added cells from the ECO plan.
[[goal]]
figure = "cells_added"
max    = 278

# ============================================================================
# Clock-domain crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.read_binary[2]", "u_fifo.read_pointer", "u_fifo.write_binary[2]", "u_fifo.write_pointer"]
reason = "FIFO pointers cross in Gray code, each bit through two flops"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2", "u_fab_reset.stage2", "u_fifo.u_core_hold.q", "u_fifo.u_fab_hold.q"]
reason = "each reset's assertion reaches the other domain's hold through two flops, and the two holds make the FIFO clear, released by each side's reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_word[*].word_data"]
to     = ["u_fifo.m_axis_tdata", "u_fifo.m_axis_tlast"]
reason = "FIFO words, bit 60 with the rest, are held while the synchronized write pointer shows them, and the m_axis register loads only then"

# ============================================================================
# Inserted test logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis, and the ECO's added flops join those chains"

# ============================================================================
# Committed views
# ============================================================================

# make release writes them after the ECO stage into the hand-off of 1.2.
[[rebuilt]]
committed = "views/release_1_2/bulldog_var.lef"
built     = "build/handoff_1_2/views/bulldog_var.lef"

[[rebuilt]]
committed = "views/release_1_2/bulldog_var_*.lib"
built     = "build/handoff_1_2/views/bulldog_var_*.lib"

[[rebuilt]]
committed = "views/release_1_2/bulldog_var_*.sdc"
built     = "build/handoff_1_2/views/bulldog_var_*.sdc"

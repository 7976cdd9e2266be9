# ============================================================================
# bulldog_var_eco2.toml
# Sign-off configuration of the frame-parity change
# ============================================================================

include  = "signoff/bulldog_var.limits.toml"
design   = "build/eco2/src/design.json"
patience = 4

# The changed top is a variant of its own; release 1.3's final top stays in
# the variant eco, from which the change starts.
[vars]
tile_views = "build/bulldog_var/tile_views"
results    = "build/bulldog_var/results/ihp-sg13g2/bulldog_var"
final      = "eco2"

[files]
synth = "$results/eco2_synth/1_2_yosys.v"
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
# Frozen from release 1.3
# ============================================================================

# The change starts from release 1.3's final top, which make rebuilds and
# holds to release 1.3's hashes first. Every cell and connection is held
# too, apart from the three spare cells that the change joins and the port
# buffer whose input it moves. The listed layers are those held unchanged:
# the TopMetal straps and their cuts. The signal layers Metal1 to Metal5
# and Via1 to Via4 change only in the changed nets, which the change's own
# stage compares wire by wire (scripts/wire_compare.py).
[frozen]
start  = "$results/eco/6_final.odb"
keep   = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_3_11_flop_0", "spare_3_11_xor2_0", "spare_3_11_nor2_0", "output172"]
reason = "the clk_fab spare group's flop holds the frame parity, its xor2 toggles it and its nor2 takes the load and bit 62 into the data path, their ties cut; output172, the buffer of port m_axis_tdata[61], takes the parity flop in place of the unused bit 61 of the m_axis register"

# ============================================================================
# Goals
# ============================================================================

# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"

# Release 1.3's goals stand: 22,500 cells of logic and 512 spare cells, and
# power at typical within release 1.0's figure under the workload.
[[goal]]
figure = "placed_cells"
max    = 23012

[[goal]]
figure = "power_mw"
max    = 126.19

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
to     = ["u_fifo.m_axis_tdata", "u_fifo.m_axis_tlast", "spare_3_11_flop_0"]
reason = "FIFO words are held while the synchronized write pointer shows them, and the m_axis register and the frame parity (the spare flop spare_3_11_flop_0) load only then"

# ============================================================================
# Inserted test logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis, and the parity flop is a spare flop that keeps its place in its chain"

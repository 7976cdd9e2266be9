# ============================================================================
# pdn.tcl
# Top supply grid with tile and SRAM macro grids
# ============================================================================

# ============================================================================
# Global connections
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails reach TopMetal1 through via stacks. TopMetal1 and TopMetal2 cross
# the macros too, since neither the tile nor an SRAM uses them.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring   -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0  -pitch 50.4 -offset 12.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0  -pitch 50.4 -offset 12.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# Tiles
# ============================================================================

# A tile's supply pins are its Metal5 straps: the core grid's TopMetal1
# stripes drop onto them wherever they cross.
define_pdn_grid -macro -name tile -cells resolver_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

# ============================================================================
# SRAMs
# ============================================================================

# VSS! runs upright on Metal4 over the whole macro, VDD! only over its
# periphery and VDDARRAY! only over its array. Metal5 straps, alternating
# VDD and VSS every 10 um, cross both parts and carry them to TopMetal1.
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_256x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe  -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

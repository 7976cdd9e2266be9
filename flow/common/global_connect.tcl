# ============================================================================
# global_connect.tcl
# Supply pins of cells added since the grid
# ============================================================================

# Buffers from timing-driven placement and repair arrive with open supply
# pins, and the stock flow connects them only at the end.
global_connect

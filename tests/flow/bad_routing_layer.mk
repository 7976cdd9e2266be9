# ============================================================================
# bad_routing_layer.mk
# Tile settings with signals allowed up to Metal5
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/resolver_tile/config.mk

export MAX_ROUTING_LAYER = Metal5

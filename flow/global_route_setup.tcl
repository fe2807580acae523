# Global route preparation

# Read the constraints again on the built tree
# The port budgets are taken from the mean clock arrival, so the parasitics
# are estimated before the constraints are read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(PFE_SDC_FILE)

# Set routing layers and capacity
# M2 and M3 carry the cell pins and the SRAM pin escapes, so they keep more
# room for the detailed router than the stock 0.25. The upper layers give
# up less, which the crossbar's long buses need.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10

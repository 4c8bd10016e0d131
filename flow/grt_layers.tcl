# Global routing layer adjustments

# Give back capacity that the placement settings reserve. Every SRAM bus leaves its
# wrapper channel sideways along the stack on Metal3 and Metal5 and turns down beside
# it on Metal2 and Metal4, and with 0.65, 0.50 and 0.15 these nets crossed the macros.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10

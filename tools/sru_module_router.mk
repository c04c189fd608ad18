# the router's own settings for the partition, on top of its flow settings

# clock tree
# The router's tree builder spends skew on timing unless -max_skew bounds it.
sru_module_ROUTER_SETTINGS := CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew 30"

# routing
# Hold moves by a few ps between the global routes and the extracted wires, so
# the router's repair of routed designs mends it once more after detailed
# routing, to the margin of the clock tree stage.
sru_module_ROUTER_SETTINGS += POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/sru_module_detail_route.tcl

# wire estimates
sru_module_ROUTER_SETTINGS += LAYER_PARASITICS_FILE=$(CURDIR)/tools/layer_parasitics.tcl

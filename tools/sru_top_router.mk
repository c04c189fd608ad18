# the router's own settings for the top, on top of its flow settings

# clock tree
# The router's tree builder spends skew on timing unless -max_skew bounds it.
sru_top_ROUTER_SETTINGS := CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew 30"

# repairs
sru_top_ROUTER_SETTINGS += POST_PDN_TCL=$(CURDIR)/tools/sru_top_layout.tcl

# routing
# The router's repair of routed designs mends hold once more after detailed
# routing, with the constraints that the design's settings name.
sru_top_ROUTER_SETTINGS += POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/sru_top_detail_route.tcl

# The top repairs on the global routes in its own hook, with the stock
# repair of the stage left out.
sru_top_ROUTER_SETTINGS += SKIP_INCREMENTAL_REPAIR=1 POST_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/sru_top_global_route.tcl

# wire estimates
sru_top_ROUTER_SETTINGS += LAYER_PARASITICS_FILE=$(CURDIR)/tools/layer_parasitics.tcl

source $::env(COMMON_DIR)/pre_global_route.tcl

# the floorplan stored the layer adjustments, and a database placed before they changed still
# carries the old ones
source $::env(FASTROUTE_TCL)

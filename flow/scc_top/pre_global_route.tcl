source $::env(COMMON_DIR)/pre_global_route.tcl

# the floorplan stored the layer adjustments, and a database placed before they changed still
# carries the old ones
source $::env(FASTROUTE_TCL)

# M6 keep-outs along the partitions' east and west edges, removed again after detailed routing
source $::env(REPO_ROOT)/flow/scc_top/edge_keepout.tcl
edge_keepout_add

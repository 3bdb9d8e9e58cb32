# the M6 keep-outs of the global route are taken out of the routed database
source $::env(REPO_ROOT)/flow/scc_top/edge_keepout.tcl
edge_keepout_remove

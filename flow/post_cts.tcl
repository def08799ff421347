# TIMING REPAIR ON THE BUILT TREE
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again here before repair. The flow's own
# repair after the tree is skipped (SKIP_CTS_REPAIR_TIMING).
set ::clock_tree_built 1
read_sdc $::env(MPCP_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

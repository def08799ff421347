source $::env(MPCP_ROOT)/flow/checks.tcl
source $::env(MPCP_ROOT)/flow/timing_report.tcl

# Repair buffers join the supplies.
global_connect

# The detailed placement step reads the platform's nominal wire RC again,
# so the corner values are restored before timing is reported.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# CHECKS
mpcp_check_keepout
mpcp_check_supplies placement

# REPORTS
mpcp_timing_report 3_5_detail_place

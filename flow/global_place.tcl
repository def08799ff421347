source $::env(MPCP_ROOT)/flow/checks.tcl
source $::env(MPCP_ROOT)/flow/timing_report.tcl

# SCAN
source $::env(MPCP_ROOT)/flow/scan_chains.tcl

# Port and repair buffers added here join the supplies before the check.
global_connect

# CHECKS
mpcp_check_constrained
mpcp_check_macros
mpcp_check_supplies floorplan

# REPORTS
mpcp_timing_report 3_3_global_place

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MPCP_ROOT)/flow/timing_report.tcl

load_design [file tail $::env(ROUTE_EXTRACT_IN)] 5_1_grt.sdc
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
# Extraction rewrites every routed wire as one ordered path, which the
# detailed router then misreads as diagonal (DRT-1010 on the twelfth
# routing), so this session writes the SPEF and the report, never the
# database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ROUTE_EXTRACT_SPEF)
read_spef $::env(ROUTE_EXTRACT_SPEF)
mpcp_timing_report $::env(ROUTE_EXTRACT_REPORT)

# MODE
# Functional mode holds the scan enable low, read after mpcp.sdc.
set_case_analysis 0 [get_ports scan_en]

source $::env(MPCP_ROOT)/flow/timing_report.tcl

# SLEW AND CAPACITANCE REPAIR
# repair_design runs on global routing's parasitics, and the nets of the cells
# that it adds or moves are routed again.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# SETUP REPAIR
# Global routing's parasitics put the worst slack 2 to 3 ns below the
# placement estimate that the repair after the tree worked from. On the
# fourth routing, timing repair here took it from -4.656 to -2.655 ns within
# 960 moves and gained nothing in the 460 after, so it stops at
# GRT_REPAIR_TIMING_ITERATIONS moves, on the worst 5 % of endpoints.
if {$::env(GRT_REPAIR_TIMING_ITERATIONS) > 0} {
  estimate_parasitics -global_routing
  repair_timing_helper -setup -repair_tns 5 -skip_last_gasp \
    -max_iterations $::env(GRT_REPAIR_TIMING_ITERATIONS)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

  # SLEW AND CAPACITANCE REPAIR, AGAIN
  # Setup repair and the incremental routing after it change the cells and
  # wires that the first repair_design saw: on the tenth routing the stage
  # ended with 293 slew and capacitance violators, among them a mux on the
  # read offset's path to the codeword mask left at a 4 ns slew. repair_design
  # runs again on the last global routing's parasitics, and its nets are
  # routed again.
  estimate_parasitics -global_routing
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design_2.rpt
}

# ANTENNAS
# The SRAM inputs carry antenna gate area in the run-time LEF copies, so the
# nets into the macros are repaired too. A 30 % ratio margin leaves room for
# the detailed router's own wiring. While global routing overflows, the
# incremental routing of the new diodes' nets does not end: 6,179 diodes at
# 1,858 tracks of overflow on the fourth routing (stopped after 25 minutes),
# 5,727 at 1,140 on the sixth (stopped after 42 minutes). GRT_ANTENNA_REPAIR
# leaves it out until global routing is clean.
if {!$::env(GRT_ANTENNA_REPAIR)} {
  puts "mpcp: antenna repair left out"
} else {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}
check_antennas -report_file $::env(REPORTS_DIR)/mpcp_grt_antennas.rpt
global_connect

# REPORTS
estimate_parasitics -global_routing
mpcp_timing_report 5_1_global_route

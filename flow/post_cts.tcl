source $::env(MPCP_ROOT)/flow/checks.tcl
source $::env(MPCP_ROOT)/flow/timing_report.tcl

# SRAM CLOCK PINS
# Each macro clock pin taken off in flow/pre_cts.tcl joins the leaf net of
# the nearest register that shared its clock net, so the macro is clocked
# with the registers around it.
set block [ord::get_db_block]
foreach entry $::mpcp_sram_clocks {
  lassign $entry name pin registers
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach register $registers {
    lassign [[$block findInst $register] getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  set net [[[$block findInst $best] findITerm CLK] getNet]
  $iterm connect $net
  puts "mpcp: $name/$pin on [$net getName] beside $best"
}

# TIMING REPAIR ON THE BUILT TREE
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again here before repair. The flow's own
# repair after the tree is skipped (SKIP_CTS_REPAIR_TIMING).
set ::clock_tree_built 1
read_sdc $::env(MPCP_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# The SDC's port budgets refer to a register near each tree's mean arrival,
# so they follow the delay that the balance adds at the axi_aclk root.
source $::env(MPCP_ROOT)/flow/clock_balance.tcl

# CROSSING REGISTERS
# The balance above matches mean latencies only. The stage below delays the
# early leaves of the crossing registers, and the SDC is read again after it
# so that the port budgets refer to a register near the new mean.
if {[env_var_equals CROSSING_BALANCE 1]} {
  source $::env(MPCP_ROOT)/flow/crossing_balance.tcl
  read_sdc $::env(MPCP_SDC)
  estimate_parasitics -placement
}
mpcp_timing_report 4_1_cts_before_repair

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# CHECKS
mpcp_check_keepout
mpcp_check_supplies placement

# REPORTS
estimate_parasitics -placement
mpcp_timing_report 4_1_cts
report_clock_skew > $::env(REPORTS_DIR)/mpcp_4_1_cts_skew.rpt

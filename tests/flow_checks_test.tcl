# Usage: ODB=3_3_place_gp.odb openroad -exit tests/flow_checks_test.tcl
# Each flow check must pass on the placed database and fail once it is damaged.

set ::env(KEEPOUT_SIZE) 250
set ::env(MPCP_ROOT) [pwd]
source flow/checks.tcl

foreach lib [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
               build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
               build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib] {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set passed 0
set failed 0
proc expect {outcome name script} {
  set caught [catch {uplevel #0 $script} message]
  if {($outcome eq "pass") == !$caught} {
    incr ::passed
    puts "ok   $name"
  } else {
    incr ::failed
    puts "FAIL $name: expected $outcome, [expr {$caught ? "failed: $message" : "passed"}]"
  }
}

# CONSTRAINTS
# The database carries no constraints, so clocks alone come first.
expect fail "ports without delays" {
  read_sdc tests/cases/flow_checks/unconstrained.sdc
  mpcp_check_constrained
}
expect pass "every pattern of the block's SDC matches" {mpcp_check_sdc_matches constraints/mpcp.sdc}
expect pass "the block's SDC constrains everything" {mpcp_check_constrained}
expect fail "a port that does not exist" {mpcp_check_sdc_matches tests/cases/flow_checks/unmatched.sdc}

# MACROS
expect pass "macros as placed" {mpcp_check_macros}
set macro {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set macro $inst; break }
}
lassign [$macro getOrigin] x y
$macro setPlacementStatus PLACED
$macro setOrigin [expr {100 * $dbu}] [expr {100 * $dbu}]
$macro setPlacementStatus FIRM
expect fail "a macro in the keep-out" {mpcp_check_macros}
$macro setPlacementStatus PLACED
$macro setOrigin $x $y
$macro setPlacementStatus FIRM

# SUPPLIES
expect pass "supplies as connected" {mpcp_check_supplies floorplan}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VPWR] ne "NULL"} {
    [$inst findITerm VPWR] disconnect
    break
  }
}
expect fail "a cell without its supply" {mpcp_check_supplies floorplan}

# KEEP-OUT
set cell [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] keepout_cell]
$cell setLocation [expr {100 * $dbu}] [expr {100 * $dbu}]
$cell setPlacementStatus PLACED
expect fail "a cell in the keep-out" {mpcp_check_keepout}

puts "flow_checks_test: $passed passed, $failed failed"
if {$failed} { exit 1 }

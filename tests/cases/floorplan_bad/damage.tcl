# Usage: ODB_IN=FILE ODB_OUT=FILE openroad -exit tests/cases/floorplan_bad/damage.tcl
# Each damage below is one that the floorplan check must name.

read_db $::env(ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# An upper-row codeword buffer turned to face away from the read channel
set buffers {}
foreach inst [$block getInsts] {
  if {[string match *codeword_buffer* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lappend buffers $inst
  }
}
set upper [lindex [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $buffers] 0]
$upper setPlacementStatus PLACED
$upper setOrient R0
$upper setPlacementStatus FIRM

# A burst receiver pin moved to the north edge
set die [$block getDieArea]
foreach pin [[$block findBTerm {brx_data[0]}] getBPins] {
  foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
  }
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create [$block findBTerm {brx_data[0]}]]
set x [expr {[$die xMin] + 1000 * $dbu}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer met2] $x [expr {[$die yMax] - 1000}] [expr {$x + 280}] [$die yMax]
$pin setPlacementStatus PLACED

# A buffer placed in the keep-out
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] damage_buffer]
$buffer setLocation [expr {100 * $dbu}] [expr {100 * $dbu}]
$buffer setPlacementStatus PLACED

# A plain flip-flop without scan
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1] damage_flop]
$flop setLocation [expr {1000 * $dbu}] [expr {1000 * $dbu}]
$flop setPlacementStatus PLACED

# Chain 2 cut after its first flop, whose output now drives chain 2's end
set first [lindex [[[$block findBTerm {scan_in[2]}] getNet] getITerms] 0]
foreach term [[$block findInst [[$first getInst] getName]] getITerms] {
  if {[[$term getMTerm] getName] eq "Q"} {
    set bterm [$block findBTerm {scan_out[2]}]
    $bterm disconnect
    $bterm connect [$term getNet]
  }
}

write_db $::env(ODB_OUT)

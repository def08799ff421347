source $::env(MPCP_ROOT)/flow/checks.tcl

# FEED POINTS
# The chip's grid joins the block at the ends of the met5 straps on the east
# and west edges, so each end becomes a pin of its supply. The IR analysis
# and the abstract then see the real feed points.
set block [ord::get_db_block]
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  # pdngen marks the strap ends with half-width pins; they are replaced.
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set ends 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
      set boxes {}
      if {[$wire xMin] == [$die xMin]} {
        lappend boxes [list [$die xMin] [$wire yMin] [expr {[$die xMin] + [$wire getDY]}] [$wire yMax]]
      }
      if {[$wire xMax] == [$die xMax]} {
        lappend boxes [list [expr {[$die xMax] - [$wire getDY]}] [$wire yMin] [$die xMax] [$wire yMax]]
      }
      foreach box $boxes {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $met5 {*}$box
        $pin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  if {$ends == 0} {
    mpcp_fail "no met5 strap of $name reaches the east or west edge"
  }
  puts "mpcp: $name fed at $ends met5 strap ends"
}

# CHECKS
mpcp_check_macros
mpcp_check_supplies floorplan

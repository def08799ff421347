source $::env(MPCP_ROOT)/flow/padding.tcl
source $::env(MPCP_ROOT)/flow/checks.tcl

# SYNDROME REGION
# The syndromes take the aligned words from the west strip and hand their
# results to the solver above the codeword buffers. Left free, the placer
# wrapped them round the upper buffer row, and their nets then crossed the
# macros, where met1 to met4 are closed. Global placement holds them in the
# band right above that row instead, sized for the placer's density.
# flow/global_place.tcl takes the region off again before any legalization,
# because the detailed placer crashed on it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set row_box ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *codeword_buffer* [$inst getName]]} continue
  if {[$inst getOrient] ne "MX"} continue
  set box [$inst getBBox]
  if {$row_box eq ""} {
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $row_box x1 y1 x2 y2
    set row_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
if {$row_box eq ""} {
  mpcp_fail "no codeword buffer in MX orientation for the syndrome region"
}

set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  if {![string match u_fec/syndrome/* [string map {. /} [$inst getName]]]} continue
  set master [$inst getMaster]
  lappend members $inst
  set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight]}]
}
if {[llength $members] == 0} {
  mpcp_fail "no syndrome cells for the syndrome region"
}

lassign $row_box x1 y1 x2 y2
set halo [expr {round(10.0 * $dbu)}]
set height [expr {round($member_area / ($x2 - $x1) / $::env(PLACE_DENSITY))}]
set region [odb::dbRegion_create $block syndrome]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x1 [expr {$y2 + $halo}] $x2 [expr {$y2 + $halo + $height}]
set group [odb::dbGroup_create $region syndrome]
foreach inst $members {
  $group addInst $inst
}
puts [format "mpcp: %d syndrome cells held in %.1f %.1f %.1f %.1f during global placement" \
  [llength $members] [expr {double($x1) / $dbu}] [expr {double($y2 + $halo) / $dbu}] \
  [expr {double($x2) / $dbu}] [expr {double($y2 + $halo + $height) / $dbu}]]

# ALIGNER SPREAD
# The aligner's delimiter compares read a sliding window of 263 bits, so its
# cells need more tracks per square micron than the rest of the block. At the
# common density its nets overflowed global routing (2,791 of 3,329 tracks),
# and detailed routing left most of its violations there. For global
# placement alone each aligner cell takes the size of its own function with
# the area nearest 1.6 times its own, so that the placer spreads the aligner
# thinner. flow/global_place.tcl puts every cell back.
set spread_factor $::env(ALIGNER_SPREAD)
set ::mpcp_spread_cells {}
set families {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(sky130_fd_sc_hd__.*)_[0-9]+$} [$master getName] -> family]} {
      dict lappend families $family $master
    }
  }
}

proc mpcp_master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

proc mpcp_pin_names {master} {
  return [lsort [lmap term [$master getMTerms] {$term getName}]]
}

set spread_area 0.0
set original_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match u_aligner/* [string map {. /} [$inst getName]]]} continue
  if {![regexp {^(sky130_fd_sc_hd__.*)_[0-9]+$} [$master getName] -> family]} continue
  set target [expr {$spread_factor * [mpcp_master_area $master]}]
  set best $master
  foreach candidate [dict get $families $family] {
    if {[mpcp_pin_names $candidate] ne [mpcp_pin_names $master]} continue
    if {abs([mpcp_master_area $candidate] - $target) < abs([mpcp_master_area $best] - $target)} {
      set best $candidate
    }
  }
  set original_area [expr {$original_area + [mpcp_master_area $master]}]
  set spread_area [expr {$spread_area + [mpcp_master_area $best]}]
  if {$best ne $master} {
    $inst swapMaster $best
    lappend ::mpcp_spread_cells [list $inst $master]
  }
}
puts [format "mpcp: %d aligner cells held at %.0f um2 in place of %.0f um2 during global placement" \
  [llength $::mpcp_spread_cells] [expr {$spread_area / $dbu / $dbu}] [expr {$original_area / $dbu / $dbu}]]

source $::env(MPCP_ROOT)/flow/padding.tcl
source $::env(MPCP_ROOT)/flow/checks.tcl

# UNIT REGIONS
# Units whose placement follows the data flow are held in regions that are
# snapped to rows and sites and kept through detailed placement (the
# detailed placement hooks add repair and tree buffers that land inside a
# region to its group).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core [$block getCoreArea]
set halo [expr {round(10.0 * $dbu)}]

proc macro_box {pattern orientation} {
  set box ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    if {$orientation ne "" && [$inst getOrient] ne $orientation} continue
    set bbox [$inst getBBox]
    if {$box eq ""} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$bbox xMin])}] [expr {min($y1, [$bbox yMin])}] \
        [expr {max($x2, [$bbox xMax])}] [expr {max($y2, [$bbox yMax])}]]
    }
  }
  if {$box eq ""} {
    mpcp_fail "no macro $pattern $orientation for the unit regions"
  }
  return $box
}

proc unit_members {pattern} {
  set members {}
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [string map {. /} [$inst getName]]]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    lappend members $inst
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[llength $members] == 0} {
    mpcp_fail "no cells match $pattern for the unit regions"
  }
  return [list $members $area]
}

proc hold_in_region {name members x1 y1 x2 y2} {
  upvar core core site_width site_width row_height row_height dbu dbu
  set x1 [expr {[$core xMin] + ($x1 - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
  set x2 [expr {[$core xMin] + ($x2 - [$core xMin]) / $site_width * $site_width}]
  set y1 [expr {[$core yMin] + ($y1 - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
  set y2 [expr {[$core yMin] + ($y2 - [$core yMin]) / $row_height * $row_height}]
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "mpcp: %d cells of %s held in %.2f %.2f %.2f %.2f" [llength $members] $name \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}

# The placer spreads a region's cells over all of it, at a density that it
# takes as their area over the region's area less every placement blockage
# of the core, which it does not clip to the region. It stops with GPL-0301
# once that exceeds one, so the channels' soft blockages give way during
# global placement to regions without members, which keep other cells out
# of them just as well, and flow/global_place.tcl puts the blockages back.
set ::mpcp_channels {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  set channel [odb::dbRegion_create $block channel_[llength $::mpcp_channels]]
  $channel setRegionType INCLUSIVE
  odb::dbBox_create $channel [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  lappend ::mpcp_channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

# Syndromes: in the band right above the upper codeword row, which they
# write, at the common density. Left free, the placer wrapped them round the
# row, and their nets then crossed the macros, where met1 to met4 are closed.
lassign [macro_box *codeword_buffer* MX] row_x1 row_y1 row_x2 row_y2
lassign [unit_members u_fec/syndrome/*] members area
set bottom [expr {$row_y2 + $halo}]
set height [expr {round($area / $::env(PLACE_DENSITY) / ($row_x2 - $row_x1))}]
hold_in_region syndrome $members $row_x1 $bottom $row_x2 [expr {$bottom + $height}]

# Solver: compact, at the density at which its loop closes alone
# (SOLVER_DENSITY), east of the syndromes and over the full height between
# the upper codeword row and the grant row. Spread at the common density, it
# reached across 1,360 um and missed by 2.5 to 3.2 ns.
lassign [macro_box *grant_queue* ""] grant_x1 grant_y1 grant_x2 grant_y2
lassign [unit_members u_fec/solver/*] members area
set top [expr {$grant_y1 - $halo}]
set width [expr {round($area / $::env(SOLVER_DENSITY) / ($top - $bottom))}]
set left [expr {$row_x2 + $halo}]
hold_in_region solver $members $left $bottom [expr {$left + $width}] $top

# Under the grant row, west of the solver, a region without members keeps
# the units that face the north pins above the row. Left free, they spilled
# into it once the solver had left that band, and placement repair then
# buffered their nets straight across the grant macros, where met1 to met4
# are closed (3,106 tracks of overflow, 1,678 over the macros). Held in a
# region above the row instead, they crowded the top band and made it
# worse (6,277 and 3,725).
lassign [macro_box *grant_queue* ""] grant_x1 grant_y1 grant_x2 grant_y2
set clear [odb::dbRegion_create $block clear_under_grant_row]
$clear setRegionType INCLUSIVE
odb::dbBox_create $clear $row_x1 [expr {$bottom + $height}] [expr {$left - $halo}] [expr {$grant_y1 - $halo}]

# ALIGNER REGION
# A trial, off by default and rejected: with ALIGNER_REGION=1 the aligner is
# held in the west strip, from the core's south edge to the grant row, so
# that none of its cells lands in the channel between the codeword rows,
# where nets from aligner cells and their repair buffers to the syndromes
# crossed the upper row's macros on the fourteenth routing. Global routing
# of that placement overflowed by 8,602 tracks against 656, with 85 nets
# through the macros against 7 (runs/route_fourteenth.rst).
if {[env_var_equals ALIGNER_REGION 1]} {
  lassign [unit_members u_aligner/*] members area
  hold_in_region aligner $members [$core xMin] [$core yMin] [expr {$row_x1 - $halo}] [expr {$grant_y1 - $halo}]
}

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

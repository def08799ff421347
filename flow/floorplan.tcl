source $::env(MPCP_ROOT)/flow/checks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]

# KEEP-OUT
# Rows are cut back to the keep-out's east edge, not only blocked, so that no
# tap or filler lands in it. met1 to met4 are blocked for routing and the
# power grid; met5 stays open. The first row above and the first sites beside
# it are cut too, because their rails would touch the blockage and lose their
# vias.
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  if {[$box yMin] >= $keepout + [$site getHeight] || [$box xMin] >= $keepout} continue
  lassign [$row getOrigin] x y
  set first [expr {int(ceil(double($keepout - $x) / $site_width)) + 3}]
  set count [expr {[$row getSiteCount] - $first}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$x + $first * $site_width}] $y $orient $direction $count $site_width
}

odb::dbBlockage_create $block 0 0 $keepout $keepout
foreach layer {met1 met2 met3 met4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 0 $keepout $keepout
}

# SCAN REPLACEMENT
# Every flip-flop becomes its scan twin now, before placement sizes the
# core's contents. Chains are stitched after placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Until the chains are stitched, every scan flop takes its own output on its
# scan input, so no pin floats and the shift paths are timed from the start.
set scan_flops {}
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || ![[$inst getMaster] isSequential]} continue
  if {[$scan_in getNet] eq "NULL"} {
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set output [$inst findITerm Q_N]
    }
    $scan_in connect [$output getNet]
  }
  lappend scan_flops [$inst getName]
}

# SCAN ENABLE TREE
# A single net from scan_en to some 10,000 enables held the placer's first
# repair for over 20 minutes, so the enables are split in two levels: groups
# of at most 40 flops in instance-name order, so that a unit's register bits
# share a group, and groups of 16 group buffers. Placement and repair then
# move and size them like any other buffer.
proc scan_enable_level {loads fanout master prefix} {
  set block [ord::get_db_block]
  set drivers {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set index [llength $drivers]
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
    set net [odb::dbNet_create $block ${prefix}_$index]
    [$buffer findITerm X] connect $net
    foreach load [lrange $loads $first [expr {$first + $fanout - 1}]] {
      $load connect $net
    }
    lappend drivers [$buffer findITerm A]
  }
  return $drivers
}

set enables {}
foreach name [lsort -dictionary $scan_flops] {
  set enable [[$block findInst $name] findITerm SCE]
  if {[$enable getNet] eq "NULL"} {
    lappend enables $enable
  }
}
set db [ord::get_db]
set groups [scan_enable_level $enables 40 [$db findMaster sky130_fd_sc_hd__buf_4] scan_enable_group]
set trunks [scan_enable_level $groups 16 [$db findMaster sky130_fd_sc_hd__buf_8] scan_enable_trunk]
set scan_en [[$block findBTerm scan_en] getNet]
foreach trunk $trunks {
  $trunk connect $scan_en
}
puts "mpcp: [llength $scan_flops] scan flops, enables through [llength $groups] group and [llength $trunks] trunk buffers"

# CONSTRAINT CHECKS
mpcp_check_sdc_matches $::env(MPCP_SDC)
mpcp_check_constrained

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MPCP_ROOT)/flow/timing_report.tcl
source $::env(MPCP_ROOT)/flow/checks.tcl

# One round of repair on the routed database. The timing round repairs
# antennas, slew, capacitance, setup and hold on extracted parasitics, the
# antenna round the antennas that its routing left. Both route again only
# the nets whose pins were added, removed or moved.
set step $::env(ROUTE_REPAIR_STEP)
load_design [file tail $::env(ROUTE_REPAIR_IN)] 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(MPCP_ROOT)/flow/padding.tcl

# NET SIGNATURES
# A net's signature lists its pins with their cells' masters and places.
proc pin_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc lock_cells {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# An antenna round with nothing to repair only passes the database on.
if {$step eq "antenna" && [check_antennas] == 0} {
  puts "mpcp: no antenna violation on the routed wires"
  orfs_write_db $::env(ROUTE_REPAIR_OUT)
  exit
}

# EXTRACTED PARASITICS
# From flow/route_extract.tcl, run in a session of its own on the same
# database.
read_spef $::env(ROUTE_REPAIR_SPEF)

set before [pin_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

if {$step eq "timing"} {
  # Antennas that the routed wires show are repaired in the same round, so
  # that one detailed routing serves both. Diodes only, because jumpers
  # edit the routed wires in place and leave diagonal segments there, which
  # the detailed router refuses (DRT-1010 on the ninth routing). One
  # iteration only, as GRT-0121 asks when the wires come from detailed
  # routing. The antenna round below, which the Makefile runs only when
  # asked (ROUTE_ANTENNA_ROUND), takes what is left. Only new and
  # resized cells move in the legalization below.
  repair_antennas -iterations 1 -ratio_margin $::env(ROUTE_REPAIR_ANTENNA_MARGIN) -diode_only
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) \
    -repair_tns 100 -max_iterations $::env(ROUTE_REPAIR_ITERATIONS) -verbose
  repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) -verbose
  set locked {}
  foreach inst [lock_cells $block] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    } else {
      lappend locked $inst
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  unlock_cells $locked
} else {
  repair_antennas -iterations 1 -ratio_margin $::env(ROUTE_REPAIR_ANTENNA_MARGIN) -diode_only
  detailed_placement
}
check_placement -verbose

# ROUTES OF CHANGED NETS
set after [pin_signatures $block]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "mpcp: $changed nets to route again"
# Global routing of the block ended with overflow that detailed routing
# then resolved, so the new guides may overflow there too.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_${step}_repair.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_${step}_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_${step}.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_2_${step}_antennas.rpt
global_connect
mpcp_check_supplies routing
mpcp_check_keepout
if {![design_is_routed]} {
  mpcp_fail "nets left unrouted after the $step round"
}

orfs_write_db $::env(ROUTE_REPAIR_OUT)

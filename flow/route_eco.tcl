# ECO ON THE ROUTED DATABASE (make route-eco)
# Run with the flow's environment on ROUTE_ECO_IN, detailed routing's
# database, writing ROUTE_ECO_OUT. Two repairs, each of a cause read on the
# fifteenth routing's final layout (runs/signoff_fifteenth.rst):
#
# - Clock repeaters. The clock tree builder placed clkbuf_7_110__f_clk_regs
#   south of the round-trip table and the four leaf buffers and the register
#   that it drives north of it, so its net runs about 1,000 um round the
#   macro's west side, partly on met1, and nine register clock pins under it
#   see 267 ps of slew at tt against 150 ps. A clkbuf_16 at the macro's
#   north-west corner splits that net in two.
# - Router leftovers. The router ended with shorts and spacing violations on
#   met1 between nets whose pins lie side by side in the most crowded part of the
#   decoder. Every cell with a pin of such a net within ROUTE_ECO_REACH of a
#   marker gets one clear site on each side (ROUTE_ECO_ACTION=pad) or the
#   next drive strength of its function (resize) and is legalized again,
#   with every other cell locked, and every net whose pins moved or that has
#   a marker is routed again.
#
# Global and detailed routing then route only those nets; the router keeps
# every other wire as it was.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ROUTE_ECO_IN)] 5_1_grt.sdc
source $::env(MPCP_ROOT)/flow/checks.tcl
source $::env(MPCP_ROOT)/flow/padding.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# net, repeater master, repeater location in microns
set clock_repeaters {
  {clknet_7_110__leaf_clk_regs sky130_fd_sc_hd__clkbuf_16 1795.0 2055.0}
}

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

# ROUTER MARKERS
# The router's report of the input database: "violation type", "srcs:" with
# net:NAME items, "bbox = (x, y) - (x, y) on Layer L".
proc read_markers {file} {
  set markers {}
  set stream [open $file]
  set nets {}
  while {[gets $stream line] >= 0} {
    if {[regexp {srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach item $sources {
        if {[string match net:* $item]} {
          lappend nets [string range $item 4 end]
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list $nets $x0 $y0 $x1 $y1]
    } elseif {[string match "violation type:*" [string trim $line]]} {
      continue
    } elseif {[string trim $line] ne ""} {
      mpcp_fail "route_eco: unparsed line in $file: $line"
    }
  }
  close $stream
  return $markers
}

set before [pin_signatures $block]
set reroute [dict create]
global_route -start_incremental

# CLOCK REPEATERS
set repeaters {}
foreach entry $clock_repeaters {
  lassign $entry net_name master_name x y
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    mpcp_fail "route_eco: no clock net $net_name"
  }
  set master [$db findMaster $master_name]
  set name "mpcp_clock_repeater_[llength $repeaters]"
  if {[$block findInst $name] ne "NULL"} {
    puts "route_eco: $name is already in the database"
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "${net_name}_repeated"]
  $new_net setSigType CLOCK
  # The sinks nearer the repeater than the driver move to the new net; the
  # others, such as a balancing load beside the driver, stay.
  set driver_location {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_location [[$iterm getInst] getLocation]
    }
  }
  if {$driver_location eq {}} {
    mpcp_fail "route_eco: clock net $net_name has no driver"
  }
  set here [$inst getLocation]
  set moved 0
  set kept 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $inst} {
      continue
    }
    set at [[$iterm getInst] getLocation]
    set to_driver [expr {abs([lindex $at 0] - [lindex $driver_location 0]) + abs([lindex $at 1] - [lindex $driver_location 1])}]
    set to_repeater [expr {abs([lindex $at 0] - [lindex $here 0]) + abs([lindex $at 1] - [lindex $here 1])}]
    if {$to_repeater < $to_driver} {
      $iterm disconnect
      $iterm connect $new_net
      incr moved
    } else {
      incr kept
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $new_net
  lappend repeaters $inst
  dict set reroute $net_name 1
  dict set reroute [$new_net getName] 1
  puts "route_eco: $name ($master_name) on $net_name, $moved sinks moved to [$new_net getName], $kept kept"
}
global_connect

# CELLS AT THE ROUTER'S MARKERS
set reach [expr {round($::env(ROUTE_ECO_REACH) * $dbu)}]
set padded {}
foreach marker [read_markers $::env(ROUTE_ECO_DRC)] {
  lassign $marker nets x0 y0 x1 y1
  set box [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
    [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      mpcp_fail "route_eco: no net $net_name"
    }
    if {[$net isSpecial]} {
      continue
    }
    dict set reroute $net_name 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set bbox [$inst getBBox]
      if {[$bbox xMax] < [lindex $box 0] || [$bbox xMin] > [lindex $box 2] ||
          [$bbox yMax] < [lindex $box 1] || [$bbox yMin] > [lindex $box 3]} {
        continue
      }
      if {[lsearch -exact $padded $inst] < 0} {
        lappend padded $inst
      }
    }
  }
}
puts "route_eco: [llength $padded] cells at the markers: [join [lmap inst $padded {$inst getName}] {, }]"
# ROUTE_ECO_ACTION pad gives them a clear site on each side; resize swaps
# each for the next drive strength of its function, whose pins lie
# elsewhere, and leaves the largest as they are.
proc next_size {db master_name} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master_name -> function size]} {
    return ""
  }
  foreach bigger {1 2 4 8} {
    if {$bigger > $size} {
      set master [$db findMaster ${function}_$bigger]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return ""
}
if {$::env(ROUTE_ECO_ACTION) eq "pad"} {
  if {[llength $padded] > 0} {
    set_placement_padding -instances [lmap inst $padded {$inst getName}] -left 1 -right 1
  }
} elseif {$::env(ROUTE_ECO_ACTION) eq "resize"} {
  foreach inst $padded {
    set old [[$inst getMaster] getName]
    set master [next_size $db $old]
    if {$master eq ""} {
      puts "route_eco: [$inst getName] stays $old"
      continue
    }
    if {![$inst swapMaster $master]} {
      mpcp_fail "route_eco: [$inst getName] cannot take [$master getName]"
    }
    puts "route_eco: [$inst getName] $old to [$master getName]"
  }
} else {
  mpcp_fail "route_eco: ROUTE_ECO_ACTION is $::env(ROUTE_ECO_ACTION), not pad or resize"
}

# LEGALIZATION
# Only the repeaters and the padded cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $padded $inst] < 0 &&
      [lsearch -exact $repeaters $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $padded {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $repeaters {
  puts "route_eco: [$inst getName] at [$inst getLocation]"
}

# ROUTES OF CHANGED NETS
set after [pin_signatures $block]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    dict set reroute $name 1
  }
}
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_eco: [dict size $reroute] nets to route again"
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_route_eco.log \
  -droute_end_iter $::env(ROUTE_ECO_ITERATIONS) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_2_route_eco_antennas.rpt
global_connect
mpcp_check_supplies routing
mpcp_check_keepout
if {![design_is_routed]} {
  mpcp_fail "route_eco: nets left unrouted"
}
orfs_write_db $::env(ROUTE_ECO_OUT)

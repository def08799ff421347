# FLOW CHECKS
# Each check stops its stage with an error.

proc mpcp_fail {message} {
  utl::error FLW 901 "mpcp check: $message"
}

# Constraints that match nothing
# The SDC is sourced again with get_* commands that fail on a pattern that
# matches no object. The flow itself reads a canonical copy, which would drop
# such a constraint without a word.
proc mpcp_check_sdc_matches {sdc_file} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::mpcp_loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set patterns {}
      set options {}
      set flags {-quiet -regexp -nocase -hierarchical -hier -hsc}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in $flags} {
          lappend options $word
        } elseif {[string match -* $word]} {
          lappend options $word [lindex $args [incr index]]
        } else {
          lappend patterns {*}$word
        }
      }
      if {[llength $patterns] == 0 || "-of_objects" in $options || "-filter" in $options} {
        return [uplevel 1 [list ::mpcp_loose_COMMAND {*}$args]]
      }
      foreach pattern $patterns {
        if {[llength [uplevel 1 [list ::mpcp_loose_COMMAND -quiet {*}$options $pattern]]] == 0} {
          lappend ::mpcp_unmatched "COMMAND $pattern"
        }
      }
      return [uplevel 1 [list ::mpcp_loose_COMMAND {*}$args]]
    }]
  }
  set ::mpcp_unmatched {}
  set failed [catch {uplevel #0 [list source $sdc_file]} message]
  foreach command $commands {
    rename ::$command {}
    rename ::mpcp_loose_$command ::$command
  }
  if {$failed} {
    mpcp_fail "reading $sdc_file: $message"
  }
  if {[llength $::mpcp_unmatched]} {
    mpcp_fail "[file tail $sdc_file] has patterns that match nothing: [join $::mpcp_unmatched {, }]"
  }
  puts "mpcp check: every pattern in [file tail $sdc_file] matches"
}

# Unconstrained endpoints and inputs, clocks and loops
# check_setup returns 0 when it has found something.
proc mpcp_check_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks]} {
    mpcp_fail "check_setup found unconstrained or unclocked logic, listed above"
  }
  puts "mpcp check: check_setup is clean"
}

# Macros inside the core, on the grid, apart and clear of the keep-out
proc mpcp_check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set keepout [expr {round($::env(KEEPOUT_SIZE) * [$block getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  if {[llength $macros] != 8} {
    mpcp_fail "expected 8 SRAM macros, found [llength $macros]"
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      mpcp_fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      mpcp_fail "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      mpcp_fail "$name is off the manufacturing grid"
    }
    if {[$box xMin] < $keepout && [$box yMin] < $keepout} {
      mpcp_fail "$name overlaps the keep-out"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        mpcp_fail "$name overlaps [$other getName]"
      }
    }
  }
  puts "mpcp check: [llength $macros] macros fixed, inside the core, on the grid and apart"
}

# Supplies
# Every supply pin must sit on the supply net of its kind, and each net must
# form one grid that reaches every macro.
proc mpcp_check_supplies {{stage floorplan}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    mpcp_fail "[llength $open] supply pins are not on a supply net, first [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    if {$stage eq "floorplan"} {
      set failed [catch {check_power_grid -net $net -floorplanning} message]
    } else {
      set failed [catch {check_power_grid -net $net} message]
    }
    if {$failed} {
      mpcp_fail "$net grid: $message"
    }
  }
  puts "mpcp check: every supply pin is on its net and both grids are connected"
}

# Keep-out clear of cells once placement is legal
proc mpcp_check_keepout {} {
  set block [ord::get_db_block]
  set keepout [expr {round($::env(KEEPOUT_SIZE) * [$block getDbUnitsPerMicron])}]
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMin] < $keepout && [$box yMin] < $keepout} {
      lappend inside [$inst getName]
    }
  }
  if {[llength $inside]} {
    mpcp_fail "[llength $inside] cells in the keep-out, first [lrange $inside 0 4]"
  }
  puts "mpcp check: the keep-out holds no cell"
}

# Usage: ODB=DB CORNER=ss_100C_1v60|ff_n40C_1v95 SDC="FILES" [EXTRA_LIBS="FILES"] [SPEF=FILE]
#        openroad -no_init -exit scripts/clock_balance.tcl
# One corner for each session, so that every figure comes from one library.

set balance_limit_ps 150
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

proc fail {message} {
  puts "clock_balance: FAIL, $message"
  exit 1
}

# INPUTS
foreach name {ODB CORNER SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner_name $::env(CORNER)
set roles {ss_100C_1v60 slow ff_n40C_1v95 fast}
if {![dict exists $roles $corner_name]} {
  fail "corner $corner_name is neither ss_100C_1v60 nor ff_n40C_1v95"
}
set role [dict get $roles $corner_name]
set libraries [list $kit/lib/sky130_fd_sc_hd__$corner_name.lib]
if {[info exists ::env(EXTRA_LIBS)]} {
  lappend libraries {*}$::env(EXTRA_LIBS)
}
foreach file [concat [list $::env(ODB)] $libraries $::env(SDC)] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

define_corners $role
foreach library $libraries {
  read_liberty -corner $role $library
}
read_db $::env(ODB)
puts "clock_balance: $::env(ODB) at $corner_name"

# CLOCK TREE
# Each register clock pin is traced back to its port through buffers,
# inverters and clock gates. A pin that reaches the port through no buffer
# means the database has no tree, and its ideal clocks give no insertion delay.
proc clock_buffers {iterm} {
  set count 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return -1
    }
    if {[llength [$net getBTerms]] > 0} {
      return $count
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return -1
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|inv)} $master]} {
      incr count
    }
    set net "NULL"
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getName] in {A CLK} && [$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
  return -1
}

set untreed 0
set traced 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    continue
  }
  incr traced
  if {[clock_buffers $iterm] <= 0} {
    incr untreed
    if {$untreed <= 5} {
      puts "clock_balance: [get_full_name $pin] has no clock buffer between it and its port"
    }
  }
}
if {$traced == 0} {
  fail "no register clock pin found"
}
if {$untreed > 0} {
  fail "no clock tree: $untreed of $traced register clock pins reach their port through no buffer"
}
puts "clock_balance: every one of $traced register clock pins is behind a clock buffer"

# TIMING
set ::clock_tree_built 1
foreach file $::env(SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "clock_balance: parasitics from $::env(SPEF)"
} else {
  set ::env(CORNERS) $role
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/sky130hd
  source [file dirname [info script]]/../flow/layer_rc.tcl
  estimate_parasitics -placement
  puts "clock_balance: parasitics estimated from placement"
}
foreach clock {clk axi_aclk} {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "the SDC defines no clock $clock"
  }
}

# Insertion delay of a register: its clock pin's rise arrival, midway between
# early and late, in ps.
proc insertion_ps {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {1000.0 * ($early + $late) / 2.0}]
}

# Registers of a clock, by instance name, with their clock pins.
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  return $pins
}

proc names {objects} {
  set found {}
  foreach object $objects {
    lappend found [get_full_name $object]
  }
  return $found
}

proc summary {pins names} {
  set values {}
  foreach name $names {
    lappend values [insertion_ps [dict get $pins $name]]
  }
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0 0 0]
  }
  set total [tcl::mathop::+ {*}$values]
  return [list $count [tcl::mathfunc::min {*}$values] [expr {$total / $count}] [tcl::mathfunc::max {*}$values]]
}

set pins [dict create clk [register_pins clk] axi_aclk [register_pins axi_aclk]]

# CROSSING REGISTERS
# A register crosses when it captures a path from the other clock, or
# launches one that the other clock captures.
dict set crossing clk {}
dict set crossing axi_aclk {}
foreach {from to} {clk axi_aclk axi_aclk clk} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1000000 -endpoint_path_count 1]
  set endpoints {}
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set cell [get_full_name [get_cells -quiet -of_objects $endpoint]]
    if {[dict exists [dict get $pins $to] $cell]} {
      lappend endpoints $endpoint
      dict lappend crossing $to $cell
    }
  }
  if {[llength $endpoints] == 0} {
    fail "no path from $from to $to ends at a register"
  }
  foreach cell [names [get_fanin -to $endpoints -startpoints_only -only_cells]] {
    if {[dict exists [dict get $pins $from] $cell]} {
      dict lappend crossing $from $cell
    }
  }
  puts "clock_balance: [llength $endpoints] paths from $from to $to end at registers"
}

puts "clock_balance: [format {%-9s %-10s %9s %9s %9s %9s} clock registers count min_ps mean_ps max_ps]"
foreach clock {clk axi_aclk} {
  set cells [lsort -unique [dict get $crossing $clock]]
  lassign [summary [dict get $pins $clock] $cells] count low mean high
  dict set figures $clock [list $low $mean $high]
  puts "clock_balance: [format {%-9s %-10s %9d %9.1f %9.1f %9.1f} $clock crossing $count $low $mean $high]"
}

# PORT REGISTERS
# Registers that take a data input or drive an output. The clocks, resets and
# scan ports are left out, because the resets and scan_en reach most registers.
set skip {clk axi_aclk rst_n axi_aresetn scan_en scan_in*}
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set left 0
  foreach pattern $skip {
    if {[string match $pattern $name]} {
      set left 1
    }
  }
  if {!$left} {
    lappend inputs $port
  }
}
set port_cells [names [get_fanout -from $inputs -endpoints_only -only_cells]]
lappend port_cells {*}[names [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_cells [lsort -unique $port_cells]
foreach clock {clk axi_aclk} {
  set cells {}
  foreach cell $port_cells {
    if {[dict exists [dict get $pins $clock] $cell]} {
      lappend cells $cell
    }
  }
  lassign [summary [dict get $pins $clock] $cells] count low mean high
  puts "clock_balance: [format {%-9s %-10s %9d %9.1f %9.1f %9.1f} $clock port $count $low $mean $high] spread [format %.1f [expr {$high - $low}]] ps"
}

# BALANCE
# The worst pair of crossing registers, one on each tree.
lassign [dict get $figures clk] clk_low clk_mean clk_high
lassign [dict get $figures axi_aclk] axi_low axi_mean axi_high
set balance [expr {max($clk_high - $axi_low, $axi_high - $clk_low)}]
puts "clock_balance: mean insertion delay axi_aclk - clk at the crossing registers [format %.1f [expr {$axi_mean - $clk_mean}]] ps"
puts "clock_balance: worst crossing pair [format %.1f $balance] ps against $balance_limit_ps ps at $corner_name"
if {$balance > $balance_limit_ps} {
  puts "clock_balance: FAIL at $corner_name"
  exit 1
}
puts "clock_balance: pass at $corner_name"

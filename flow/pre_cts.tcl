source $::env(MPCP_ROOT)/flow/padding.tcl

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked ahead
# of the registers that write and read them. Their clock pins leave the clock
# nets here and join the register tree after it is built (flow/post_cts.tcl),
# each on the leaf net of the nearest register that shared its clock net.
set ::mpcp_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set registers {}
    foreach term [[$iterm getNet] getITerms] {
      set master [[$term getInst] getMaster]
      if {[$master isSequential] && [[$term getMTerm] getName] eq "CLK"
          && ![string match *dlclkp* [$master getName]]} {
        lappend registers [[$term getInst] getName]
      }
    }
    if {[llength $registers] == 0} {
      utl::error FLW 921 "[$inst getName]/$pin shares its clock net with no register"
    }
    lappend ::mpcp_sram_clocks [list [$inst getName] $pin $registers]
    $iterm disconnect
  }
}
puts "mpcp: [llength $::mpcp_sram_clocks] SRAM clock pins held off the tree"

# ISOLATED REGISTERS
# A register that the placer pulls far from every other register on its
# clock net gets a long leaf wire of its own from the tree builder. On the
# third routing the AXI reset register sat 860 um from the nearest axi_aclk
# leaf, with 325 ps of clock slew. Each register more than 400 um from its
# nearest neighbour on the same clock net moves next to that neighbour, and
# the cells are legalized again before the tree is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {400 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach net [$block getNets] {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"
        && ![string match *dlclkp* [$master getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list [$iterm getInst] $x $y]
    }
  }
  if {[llength $sinks] < 2} continue
  set buckets [dict create]
  foreach sink $sinks {
    lassign $sink inst x y
    dict lappend buckets "[expr {$x / $reach}] [expr {$y / $reach}]" $sink
  }
  foreach sink $sinks {
    lassign $sink inst x y
    set bx [expr {$x / $reach}]
    set by [expr {$y / $reach}]
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$bx + $dx}] [expr {$by + $dy}]"
        if {![dict exists $buckets $key]} continue
        foreach other [dict get $buckets $key] {
          lassign $other other_inst ox oy
          if {$other_inst ne $inst && abs($ox - $x) + abs($oy - $y) <= $reach} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} continue
    set best ""
    foreach other $sinks {
      lassign $other other_inst ox oy
      if {$other_inst eq $inst} continue
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    lassign $best other_inst ox oy
    $inst setLocation $ox [expr {$oy + $row_height}]
    incr moved
    puts [format "mpcp: %s moved %.0f um to %s on %s" [$inst getName] \
      [expr {double($best_distance) / $dbu}] [$other_inst getName] [$net getName]]
  }
}
if {$moved > 0} {
  detailed_placement
  check_placement -verbose
}
puts "mpcp: $moved isolated registers moved next to their clock net's nearest register"

set block [ord::get_db_block]

# The latencies come from the clock arrival helper that the project SDC
# sources, measured on the built tree.
if {![info exists ::clock_tree_built] || !$::clock_tree_built || [info commands ::clock_arrival::at_vertex] eq ""} {
  utl::error FLW 931 "crossing balance needs the project SDC read on the built tree"
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# LATENCY
# Mean latency of clock pins at each corner in ps, midway between early and
# late rise. The property query brings the arrivals up to date after an edit.
proc mpcp_latency {pins} {
  set sums {}
  foreach pin $pins {
    get_property $pin arrival_max_rise
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      dict for {corner seconds} $corners {
        set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
        dict set sums $corner [expr {$sum + 1e12 * $seconds}]
      }
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $pins]}}]
}

# Distance from the target in bands, the worse of the two corners
proc mpcp_distance {latency} {
  set cost 0.0
  dict for {corner value} $latency {
    set cost [expr {max($cost, abs($value - [dict get $::mpcp_target $corner]) / [dict get $::mpcp_band $corner])}]
  }
  return $cost
}

proc mpcp_cost {pins} {
  return [mpcp_distance [mpcp_latency $pins]]
}

# CROSSING REGISTERS
# A register crosses when it captures a path from the other clock or
# launches one that the other clock captures.
foreach clock {clk axi_aclk} {
  set register_pins($clock) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set register_pins($clock) [get_full_name [get_cells -of_objects $pin]] $pin
  }
}
# The crossings are those of functional mode, so scan_en is held low while
# they are found.
set scan_enable [get_ports -quiet scan_en]
if {$scan_enable ne ""} {
  set_case_analysis 0 $scan_enable
}
set crossing {}
foreach {from to} {clk axi_aclk axi_aclk clk} {
  set endpoints {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name [get_cells -of_objects $endpoint]]
    if {[dict exists $register_pins($to) $name]} {
      lappend endpoints $endpoint
      dict set crossing $to $name [dict get $register_pins($to) $name]
    }
  }
  foreach cell [get_fanin -to $endpoints -startpoints_only -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $register_pins($from) $name]} {
      dict set crossing $from $name [dict get $register_pins($from) $name]
    }
  }
}
if {$scan_enable ne ""} {
  unset_case_analysis $scan_enable
}
foreach clock {clk axi_aclk} {
  if {![dict exists $crossing $clock]} {
    utl::error FLW 932 "no $clock register on a path between the clocks"
  }
}

# Worst crossing pair at each corner in ps, one register on each tree
proc mpcp_worst_pair {crossing} {
  set pairs {}
  foreach clock {clk axi_aclk} {
    set values($clock) {}
    foreach pin [dict values [dict get $crossing $clock]] {
      dict for {corner value} [mpcp_latency [list $pin]] {
        dict lappend values($clock) $corner $value
      }
    }
  }
  dict for {corner clk_values} $values(clk) {
    set axi_values [dict get $values(axi_aclk) $corner]
    dict set pairs $corner [expr {max([tcl::mathfunc::max {*}$clk_values] - [tcl::mathfunc::min {*}$axi_values],
      [tcl::mathfunc::max {*}$axi_values] - [tcl::mathfunc::min {*}$clk_values])}]
  }
  return $pairs
}

proc mpcp_crossing_report {crossing label} {
  foreach corner {slow fast} {
    set line "mpcp: crossing latency $label at $corner:"
    foreach clock {clk axi_aclk} {
      set values {}
      foreach pin [dict values [dict get $crossing $clock]] {
        lappend values [dict get [mpcp_latency [list $pin]] $corner]
      }
      set low($clock) [tcl::mathfunc::min {*}$values]
      set high($clock) [tcl::mathfunc::max {*}$values]
      append line [format " %s %d %.1f..%.1f ps (mean %.1f)" $clock [llength $values] $low($clock) $high($clock) \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    set worst [expr {max($high(clk) - $low(axi_aclk), $high(axi_aclk) - $low(clk))}]
    puts [format "%s, worst pair %.1f ps" $line $worst]
  }
}
mpcp_crossing_report $crossing before

# GROUPS
# Crossing registers of one clock on one leaf net, within 25 ps of each
# other at the slow corner, form a group. Long leaves reach their registers
# over a wide range, so they give several groups.
set groups {}
dict for {clock pins} $crossing {
  dict for {name pin} $pins {
    set leaf [[[sta::sta_to_db_pin $pin] getNet] getName]
    set bin [expr {int([dict get [mpcp_latency [list $pin]] slow] / 25.0)}]
    dict lappend groups [list $leaf $bin] $pin
  }
}

proc mpcp_master {name} {
  return [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
}

proc mpcp_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc mpcp_new_buffer {name master x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [mpcp_master $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A master swap drops the estimated wires of the cell's nets, which would
# then time as bare pins, so they are estimated again at once.
proc mpcp_swap {name master} {
  set inst [[ord::get_db_block] findInst $name]
  $inst swapMaster [mpcp_master $master]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
  }
}

# Tries each master on one cell and keeps the best for the pins given by
# the cost given. A master that leaves those pins with more than the slew
# limit at the slow corner counts as a hundred bands off.
set ::mpcp_slew_limit 0.20
proc mpcp_tune {name masters pins {cost_command mpcp_cost}} {
  set best ""
  foreach master $masters {
    mpcp_swap $name $master
    set cost [$cost_command $pins]
    foreach pin $pins {
      if {[get_property $pin slew_max] > $::mpcp_slew_limit} {
        set cost [expr {$cost + 100.0}]
        break
      }
    }
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $master $cost]
    }
  }
  mpcp_swap $name [lindex $best 0]
  return $best
}

# TARGET
# Buffers can only add delay, so the latest crossing register of either
# clock sets the top, and the target lies half a band under it. The
# axi_aclk tree scales from slow to fast by about 2.73 and the clk tree by
# 2.64, and the delay cells differ among themselves, so the fast band is
# wider than the slow one over that ratio.
set ::mpcp_band {slow 45.0 fast 35.0}
set clk_pins [dict values [dict get $crossing clk]]
set axi_pins [dict values [dict get $crossing axi_aclk]]

proc mpcp_latest {pins} {
  set latest {}
  foreach pin $pins {
    dict for {corner value} [mpcp_latency [list $pin]] {
      if {![dict exists $latest $corner] || $value > [dict get $latest $corner]} {
        dict set latest $corner $value
      }
    }
  }
  return $latest
}
set ::mpcp_clk_latest [mpcp_latest $clk_pins]

proc mpcp_top_cost {pins} {
  set cost 0.0
  dict for {corner value} [mpcp_latest $pins] {
    set cost [expr {max($cost, abs($value - [dict get $::mpcp_clk_latest $corner]) / [dict get $::mpcp_band $corner])}]
  }
  return $cost
}

# AXI_ACLK ROOT
# The delay stages that flow/clock_balance.tcl put at the axi_aclk root
# drive one cell each, so any master can take their place. A stage is added
# while the tree is still a band early with its slowest choice.
set ::mpcp_root_masters {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 buf_8 buf_4 buf_2 clkdlybuf4s15_2 \
  clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2 clkdlybuf4s15_1 clkdlybuf4s25_1 clkdlybuf4s50_1}
set ::mpcp_root_stages {}
foreach inst [$block getInsts] {
  if {[string match mpcp_clock_delay_axi_aclk_* [$inst getName]]} {
    lappend ::mpcp_root_stages [$inst getName]
  }
}

proc mpcp_tune_root {pins cost_command} {
  set best ""
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach stage $::mpcp_root_stages {
      set best [mpcp_tune $stage $::mpcp_root_masters $pins $cost_command]
    }
  }
  return $best
}

set ::mpcp_added 0
set pin_buffer [$block findInst mpcp_axi_aclk_pin_buffer]
for {set round 0} {$round <= 4} {incr round} {
  mpcp_tune_root $axi_pins mpcp_top_cost
  set axi_latest [mpcp_latest $axi_pins]
  puts [format "mpcp: axi_aclk root with %d stages, latest crossing register %.1f ps at slow, %.1f ps at fast" \
    [llength $::mpcp_root_stages] [dict get $axi_latest slow] [dict get $axi_latest fast]]
  set short [expr {[dict get $::mpcp_clk_latest slow] - [dict get $axi_latest slow]}]
  if {$short < [dict get $::mpcp_band slow] || $pin_buffer eq "NULL" || $round == 4} break

  lassign [$pin_buffer getLocation] x y
  set count [llength $::mpcp_root_stages]
  set stage [mpcp_new_buffer mpcp_clock_delay_axi_aclk_$count clkbuf_16 $x [expr {$y + 2720 * ($count + 1)}]]
  set root [[$pin_buffer findITerm X] getNet]
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} {
      mpcp_connect $iterm [[$stage findITerm X] getNet]
    }
  }
  [$stage findITerm A] connect $root
  foreach net [list $root [[$stage findITerm X] getNet]] {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  lappend ::mpcp_root_stages mpcp_clock_delay_axi_aclk_$count
  incr ::mpcp_added
}

set ::mpcp_target {}
dict for {corner latest} $::mpcp_clk_latest {
  set top [expr {max($latest, [dict get $axi_latest $corner])}]
  dict set ::mpcp_target $corner [expr {$top - 0.5 * [dict get $::mpcp_band $corner]}]
}
puts [format "mpcp: crossing target %.1f ps at slow, %.1f ps at fast" \
  [dict get $::mpcp_target slow] [dict get $::mpcp_target fast]]

# GROUP BUFFERS
# A group more than a band early at the slow corner is retimed. A group that
# is early at the fast corner alone is left, since the least delay that a
# cell adds would take it past the slow band. In order of preference:
#
# * resize: the group is the only one on its leaf and needs at most 70 ps.
#   The leaf buffer is resized, and the other registers of the leaf move
#   with it. The slew limit leaves about 40 ps of range.
# * sibling: a new driver beside the leaf buffer, on the same parent net,
#   takes the group over. It starts level with the leaf and covers about
#   200 ps, with delay cells ahead of it for more. Each parent net takes four
#   such drivers at most, because every load added there delays all of its
#   leaves.
# * driver: a new driver behind the leaf buffer, which adds 100 to 260 ps,
#   with delay cells ahead of it for more. When the group is the whole leaf,
#   the leaf buffer itself is the first delay cell.
#
# Strong cells drive the registers to keep the clock slew.
set ::mpcp_drivers {buf_12 buf_8 clkbuf_16 clkbuf_8 clkbuf_4}
set ::mpcp_delays {buf_8 buf_4 clkbuf_8 clkbuf_4 buf_2 clkbuf_2 clkbuf_16 clkbuf_1 clkdlybuf4s15_2 clkdlybuf4s18_2 \
  clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_2 clkdlybuf4s25_1 clkdlybuf4s50_2 clkdlybuf4s50_1}
set start_latency {}
set leaf_groups {}
dict for {key pins} $groups {
  dict set start_latency $key [mpcp_latency $pins]
  dict incr leaf_groups [lindex $key 0]
}

proc mpcp_short_name {inst} {
  return [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
}

set moved {}
set siblings {}
set index 0
dict for {key pins} $groups {
  set needed [expr {[dict get $::mpcp_target slow] - [dict get $start_latency $key slow]}]
  if {$needed <= [dict get $::mpcp_band slow]} continue

  set leaf [$block findNet [lindex $key 0]]
  set leaf_buffer ""
  set parent ""
  set loads 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
        set leaf_buffer $inst
        set parent [[$inst findITerm A] getNet]
      }
    } else {
      incr loads
    }
  }
  set whole [expr {$leaf_buffer ne "" && $loads == [llength $pins]}]
  set master [expr {$leaf_buffer ne "" ? [mpcp_short_name $leaf_buffer] : ""}]
  if {$leaf_buffer ne "" && [dict get $leaf_groups [lindex $key 0]] == 1 && $needed <= 70.0} {
    dict set moved $key [list resize [$leaf_buffer getName] {} $master]
    continue
  }

  set x 0
  set y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
    incr x $px
    incr y $py
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set driver mpcp_crossing_driver_$index
  set buffer [mpcp_new_buffer $driver clkbuf_8 $x $y]
  incr ::mpcp_added
  foreach pin $pins {
    mpcp_connect [sta::sta_to_db_pin $pin] [[$buffer findITerm X] getNet]
  }
  incr index

  set sibling_count [expr {$parent ne "" && [dict exists $siblings [$parent getName]] ? [dict get $siblings [$parent getName]] : 0}]
  if {$parent ne "" && $sibling_count < 4} {
    [$buffer findITerm A] connect $parent
    dict set siblings [$parent getName] [expr {$sibling_count + 1}]
    dict set moved $key [list sibling $driver {} $master]
    continue
  }

  # Delay stages, the leaf buffer first when the group is the whole leaf
  set stages {}
  set reach 260.0
  if {$whole} {
    lappend stages [$leaf_buffer getName]
    set reach 860.0
  }
  set net $leaf
  while {$needed > $reach} {
    set delay mpcp_crossing_delay_[lindex [split $driver _] end]_[llength $stages]
    set stage [mpcp_new_buffer $delay buf_8 [expr {$x + 2760 * ([llength $stages] + 1)}] $y]
    incr ::mpcp_added
    [$stage findITerm A] connect $net
    set net [[$stage findITerm X] getNet]
    lappend stages $delay
    set reach [expr {$reach + 600.0}]
  }
  [$buffer findITerm A] connect $net
  dict set moved $key [list [expr {[llength $stages] ? "chain" : "driver"}] $driver $stages $master]
}
puts "mpcp: [dict size $moved] crossing groups retimed, $::mpcp_added cells added"

proc mpcp_tune_group {entry pins} {
  lassign $entry kind driver stages
  if {$kind eq "resize"} {
    return [lindex [mpcp_tune $driver [concat $::mpcp_drivers clkbuf_2 buf_4 buf_2 clkbuf_1] $pins] 1]
  }
  if {[llength $stages] == 0} {
    return [lindex [mpcp_tune $driver [concat $::mpcp_drivers buf_6 buf_4] $pins] 1]
  }
  mpcp_tune $driver clkbuf_8 $pins
  foreach stage $stages {
    mpcp_tune $stage $::mpcp_delays $pins
  }
  mpcp_tune $driver $::mpcp_drivers $pins
  foreach stage $stages {
    set best [mpcp_tune $stage $::mpcp_delays $pins]
  }
  return [lindex $best 1]
}

# A group still a band early with its slowest choice gets one more delay
# stage ahead of its driver.
proc mpcp_add_stage {entry} {
  lassign $entry kind driver stages master
  set block [ord::get_db_block]
  set input [[$block findInst $driver] findITerm A]
  set net [$input getNet]
  lassign [[$block findInst $driver] getLocation] x y
  set name [string map {driver delay} $driver]_[llength $stages]
  set stage [mpcp_new_buffer $name buf_8 [expr {$x - 2760 * ([llength $stages] + 1)}] $y]
  [$stage findITerm A] connect $net
  mpcp_connect $input [[$stage findITerm X] getNet]
  foreach changed [list $net [$input getNet]] {
    est::estimate_parasitic_net [sta::find_net [$changed getName]]
  }
  incr ::mpcp_added
  set kind [expr {$kind eq "sibling" ? "sibling" : "chain"}]
  return [list $kind $driver [linsert $stages 0 $name] $master]
}

# A group that ends no nearer the target than it started goes back to its
# leaf as it was.
proc mpcp_undo {entry pins leaf} {
  lassign $entry kind driver stages master
  set block [ord::get_db_block]
  if {$kind eq "resize"} {
    mpcp_swap $driver $master
    return
  }
  set net [$block findNet $leaf]
  foreach pin $pins {
    mpcp_connect [sta::sta_to_db_pin $pin] $net
  }
  foreach name [concat $stages $driver] {
    if {![string match mpcp_crossing_* $name]} {
      mpcp_swap $name $master
      continue
    }
    set inst [$block findInst $name]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr ::mpcp_added -1
  }
  est::estimate_parasitic_net [sta::find_net $leaf]
}

proc mpcp_early {pins} {
  set latency [mpcp_latency $pins]
  return [expr {[dict get $::mpcp_target slow] - [dict get $latency slow] > [dict get $::mpcp_band slow]}]
}

# CELL CHOICE
# Swapping a master keeps the nets, so each choice is timed incrementally on
# placed wires. A second pass after legalization picks up what the first
# one moved.
for {set pass 0} {$pass < 2} {incr pass} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set worst 0.0
  dict for {key entry} $moved {
    set pins [dict get $groups $key]
    if {$pass > 0 && [mpcp_cost $pins] < 0.3} continue
    set cost [mpcp_tune_group $entry $pins]
    for {set extra 0} {$extra < 2 && [lindex $entry 0] ne "resize" && [mpcp_early $pins]} {incr extra} {
      set entry [mpcp_add_stage $entry]
      dict set moved $key $entry
      set cost [mpcp_tune_group $entry $pins]
    }
    set worst [expr {max($worst, $cost)}]
  }
  puts [format "mpcp: crossing cell choice pass %d, worst group %.2f bands from the target, %d cells added in all" \
    $pass $worst $::mpcp_added]
}

set kept {}
set undone 0
dict for {key entry} $moved {
  set pins [dict get $groups $key]
  set latency [mpcp_latency $pins]
  set cost [mpcp_distance $latency]
  if {$cost >= [mpcp_distance [dict get $start_latency $key]]} {
    mpcp_undo $entry $pins [lindex $key 0]
    incr undone
    continue
  }
  dict incr kept [lindex $entry 0]
  if {$cost < 1.0} continue
  puts [format "mpcp: group of %d on %s (%s) ends %.1f ps from the target at slow, %.1f ps at fast" \
    [llength $pins] [lindex $key 0] [lindex $entry 0] [expr {[dict get $latency slow] - [dict get $::mpcp_target slow]}] \
    [expr {[dict get $latency fast] - [dict get $::mpcp_target fast]}]]
}
puts "mpcp: crossing groups kept by kind: $kept, $undone put back, $::mpcp_added cells added in all"

# FINAL ROOT CHOICE
# With the groups in place the axi_aclk root takes the master that gives
# the smallest worst pair at either corner.
proc mpcp_pair_cost {pins} {
  return [tcl::mathfunc::max {*}[dict values [mpcp_worst_pair $::mpcp_crossing]]]
}
set ::mpcp_crossing $crossing
if {[llength $::mpcp_root_stages] > 0} {
  lassign [mpcp_tune_root $axi_pins mpcp_pair_cost] master cost
  puts [format "mpcp: axi_aclk root chosen for a worst pair of %.1f ps" $cost]
}

# LEGALITY
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
mpcp_crossing_report $crossing after

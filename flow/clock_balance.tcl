# CLOCK ROOTS AND BALANCE
# The tree builder starts each tree at its clock port and leaves the wire from
# the south-edge pin to the tree's first buffer in the core's middle to the
# port's driver: 3.5 ns and a 4.5 ns slew at the slow corner. A clock buffer
# now sits at each clock pin.
#
# The builder also gives every clock gate's branch and the axi_aclk tree a
# tree of their own, which reach their registers 1 to 3 ns before the
# ungated clk registers. Register fields cross between clk and axi_aclk as
# timed paths (specification, Clocks: within 150 ps at both corners), and
# gated and ungated clk registers talk to each other, so clock buffers go in
# series ahead of each clock gate until its branch's mean latency meets that
# of the ungated clk registers, and at the axi_aclk root until it meets the
# clk registers on paths between the clocks, measured at the slow corner.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

proc mpcp_get {dictionary key field default} {
  if {[dict exists $dictionary $key $field]} {
    return [dict get $dictionary $key $field]
  }
  return $default
}

# Puts a new buffer between a net and its loads, or only the load given.
proc mpcp_insert_clock_buffer {net name x y {only ""}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::mpcp_clock_buffer_master $name]
  set loads [odb::dbNet_create $block ${name}_net]
  $loads setSigType CLOCK
  foreach term [$net getITerms] {
    if {$only ne "" && $term ne $only} continue
    if {[$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} {
      if {[$term isOutputSignal]} continue
      $term disconnect
      $term connect $loads
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $loads
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $loads
}
set ::mpcp_clock_buffer_master $clock_buffer

# PIN BUFFERS
foreach port {clk axi_aclk} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$box xMin] - 5 * $dbu, [[$block getCoreArea] xMin])}]
  set y [expr {[[$block getCoreArea] yMin] + 3 * $dbu}]
  mpcp_insert_clock_buffer [$bterm getNet] mpcp_${port}_pin_buffer $x $y
}
detailed_placement
estimate_parasitics -placement

# BRANCHES
# Each register's branch: the clock gate above it, or its clock port.
proc mpcp_branch {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} break
    if {[string match *dlclkp* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

set branch_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match *dlclkp* [$master getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  # STA names carry no escapes before brackets, odb names do.
  dict set branch_of [string map {\\ ""} [$inst getName]] [mpcp_branch $clock_pin]
}

# Mean slow-corner latency of each branch's registers, in ns
proc mpcp_branch_latency {branch_of} {
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set name [file dirname [sta::get_full_name $pin]]
      if {![dict exists $branch_of $name] || ![dict exists $corners slow]} continue
      set branch [dict get $branch_of $name]
      dict set sums $branch sum [expr {[mpcp_get $sums $branch sum 0.0] + [dict get $corners slow]}]
      dict set sums $branch count [expr {[mpcp_get $sums $branch count 0] + 1}]
    }
  }
  set means {}
  dict for {branch entry} $sums {
    dict set means $branch [expr {1e9 * [dict get $entry sum] / [dict get $entry count]}]
  }
  return $means
}

# Registers on paths between the two clocks: the axi_aclk tree is balanced
# against the clk registers among them, not against all of clk, because they
# sit at the north-east leaves of the clk tree.
proc mpcp_crossing_clk_registers {} {
  set names {}
  foreach {from to} {clk axi_aclk axi_aclk clk} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $ends {
      if {$from eq "clk"} {
        set start [sta::get_full_name [lindex [[$path_end path] pins] 0]]
        dict set names [file dirname $start] 1
      } else {
        dict set names [file dirname [sta::get_full_name [$path_end pin]]] 1
      }
    }
  }
  return $names
}
set crossing_clk [mpcp_crossing_clk_registers]
foreach name [dict keys $crossing_clk] {
  if {[dict exists $branch_of $name] && [dict get $branch_of $name] eq "clk"} {
    dict set branch_of $name clk_crossing
  }
}
puts "mpcp: [llength [lsearch -all [dict values $branch_of] clk_crossing]] clk registers on paths to or from axi_aclk"

# DELAY STAGES
# A branch gets one buffer at a time ahead of its gate or root until it is
# within 0.1 ns of the ungated clk registers or would pass them.
set stages {}
for {set round 0} {$round < 12} {incr round} {
  set means [mpcp_branch_latency $branch_of]
  set report [format "mpcp: clock balance round %d: clk %.3f ns, clk at crossings %.3f" $round \
    [dict get $means clk] [dict get $means clk_crossing]]
  set inserted 0
  dict for {branch mean} $means {
    if {$branch in {clk clk_crossing}} continue
    set target [dict get $means [expr {$branch eq "axi_aclk" ? "clk_crossing" : "clk"}]]
    append report [format ", %s %.3f" $branch $mean]
    set step [mpcp_get $stages $branch step 0.4]
    if {$target - $mean < max(0.1, 0.5 * $step)} continue
    set count [mpcp_get $stages $branch count 0]
    set name mpcp_clock_delay_[string map {/ _ . _ \[ _ \] _} $branch]_$count
    if {$branch eq "axi_aclk"} {
      set pin_buffer [$block findInst mpcp_axi_aclk_pin_buffer]
      lassign [$pin_buffer getLocation] x y
      mpcp_insert_clock_buffer [[$pin_buffer findITerm X] getNet] $name $x [expr {$y + 2720 * ($count + 1)}]
    } else {
      set gate_clock [[$block findInst $branch] findITerm CLK]
      lassign [[$block findInst $branch] getLocation] x y
      mpcp_insert_clock_buffer [$gate_clock getNet] $name $x [expr {$y + 2720 * ($count + 1)}] $gate_clock
    }
    dict set stages $branch count [expr {$count + 1}]
    dict set stages $branch before $mean
    incr inserted
  }
  puts $report
  if {$inserted == 0} break
  detailed_placement
  estimate_parasitics -placement
  # The delay of one stage, from this round's change
  set after [mpcp_branch_latency $branch_of]
  dict for {branch entry} $stages {
    if {[dict exists $entry before]} {
      set gained [expr {[dict get $after $branch] - [dict get $entry before]}]
      if {$gained > 0.05} {
        dict set stages $branch step $gained
      }
      dict unset stages $branch before
    }
  }
}

foreach corner {slow fast} {
  set report "mpcp: clock latency at $corner by branch:"
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set name [file dirname [sta::get_full_name $pin]]
      if {![dict exists $branch_of $name] || ![dict exists $corners $corner]} continue
      set branch [dict get $branch_of $name]
      dict lappend sums $branch [dict get $corners $corner]
    }
  }
  dict for {branch values} $sums {
    append report [format " %s %.3f..%.3f ns (mean %.3f)" $branch [expr {1e9 * [tcl::mathfunc::min {*}$values]}] \
      [expr {1e9 * [tcl::mathfunc::max {*}$values]}] [expr {1e9 * [tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  puts $report
}

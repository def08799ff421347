# CLOCK BALANCE
# Register fields cross between clk and axi_aclk as timed paths, so the two
# trees must reach the crossing registers together (specification, Clocks,
# within 150 ps at both corners). The axi_aclk tree is far smaller, so clock
# buffers go in series at its root until its mean latency at the crossing
# registers meets the clk tree's, measured at the slow corner.

# Clock pins of the standard-cell registers on paths between the two clocks
proc mpcp_crossing_registers {} {
  set pins [dict create clk {} axi_aclk {}]
  foreach {from to} {clk axi_aclk axi_aclk clk} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $ends {
      set path_pins [[$path_end path] pins]
      set start [sta::get_full_name [lindex $path_pins 0]]
      set end [file dirname [sta::get_full_name [$path_end pin]]]/CLK
      if {[string match */CLK $start]} { dict set pins $from $start 1 }
      if {[llength [get_pins -quiet $end]]} { dict set pins $to $end 1 }
    }
  }
  return $pins
}

# Mean latency of each clock at its crossing registers, for one corner
proc mpcp_crossing_latency {crossing corner} {
  set latencies [::clock_arrival::latencies]
  set means {}
  foreach clock {clk axi_aclk} {
    set sum 0.0
    set count 0
    dict for {pin corners} [dict get $latencies $clock] {
      if {![dict exists $crossing $clock [sta::get_full_name $pin]]} continue
      set sum [expr {$sum + [dict get $corners $corner]}]
      incr count
    }
    if {$count == 0} {
      utl::error FLW 931 "no $clock register on a crossing path"
    }
    dict set means $clock [expr {1e9 * $sum / $count}]
  }
  return $means
}

set crossing [mpcp_crossing_registers]
puts "mpcp: [dict size [dict get $crossing clk]] clk and [dict size [dict get $crossing axi_aclk]] axi_aclk registers on crossing paths"

set block [ord::get_db_block]
set port_net [[$block findBTerm axi_aclk] getNet]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
lassign [[[$block findBTerm axi_aclk] getBPins] 0] pin
set location [[lindex [$pin getBoxes] 0] xMin]

for {set stage 0} {$stage <= 16} {incr stage} {
  set means [mpcp_crossing_latency $crossing slow]
  set early [expr {[dict get $means clk] - [dict get $means axi_aclk]}]
  puts [format "mpcp: clock balance, %d root buffers: clk %.3f ns, axi_aclk %.3f ns at the crossing registers" \
    $stage [dict get $means clk] [dict get $means axi_aclk]]
  if {$early < 0.05 || $stage == 16} break

  # One more buffer between the port and the tree's root
  set buffer [odb::dbInst_create $block $master mpcp_axi_root_delay_$stage]
  set root [odb::dbNet_create $block mpcp_axi_root_$stage]
  foreach term [$port_net getITerms] {
    $term disconnect
    $term connect $root
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $root
  $root setSigType CLOCK
  $buffer setLocation $location [expr {10000 + $stage * 5440}]
  $buffer setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
}

foreach corner {slow fast} {
  set means [mpcp_crossing_latency $crossing $corner]
  puts [format "mpcp: clock balance at %s: clk %.3f ns, axi_aclk %.3f ns, difference %.3f ns" $corner \
    [dict get $means clk] [dict get $means axi_aclk] [expr {[dict get $means clk] - [dict get $means axi_aclk]}]]
}

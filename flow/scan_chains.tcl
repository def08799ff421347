# SCAN CHAINS
# Eight chains, stitched by location once the flops are placed: chains 0 to 6
# share the clk flops and chain 7 holds the axi_aclk flops, so no chain mixes
# clocks. The design has no synchronizer, so no chain can end on one.

set block [ord::get_db_block]

# A flop's clock port, found by walking its clock net up through clock gates
# and buffers to the port.
proc mpcp_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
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
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  utl::error FLW 911 "no clock port found for [[$iterm getInst] getName]"
}

set flops_by_clock [dict create clk {} axi_aclk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || ![[$inst getMaster] isSequential]} continue
  set port [mpcp_clock_port [$inst findITerm CLK]]
  if {![dict exists $flops_by_clock $port]} {
    utl::error FLW 912 "[$inst getName] is clocked from $port"
  }
  dict lappend flops_by_clock $port $inst
}

# ORDER BY LOCATION
# Flops are sorted along horizontal bands 40 um high, west to east in one band
# and east to west in the next, so that consecutive flops are neighbours and a
# chain cut from the order covers one compact region.
proc mpcp_band_order {insts} {
  set band [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  # lsort is stable, so the last sort, by band, is the first key.
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend order [lindex $item 3]
  }
  return $order
}

set clk_flops [mpcp_band_order [dict get $flops_by_clock clk]]
set axi_flops [mpcp_band_order [dict get $flops_by_clock axi_aclk]]
set chains {}
set clk_count [llength $clk_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {($clk_count * $chain) / 7}]
  set last [expr {($clk_count * ($chain + 1)) / 7 - 1}]
  lappend chains [list clk [lrange $clk_flops $first $last]]
}
lappend chains [list axi_aclk $axi_flops]

# STITCHING
# Each flop's scan input leaves its own output and takes the previous flop's
# output, the first one takes scan_in and the last one drives scan_out, whose
# tie cell from the RTL is removed.
proc mpcp_output_net {inst} {
  set output [$inst findITerm Q]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q_N]
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_out]
    $output connect $net
  }
  return $net
}

proc mpcp_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 913 "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set previous [mpcp_port_net "scan_in\[$index\]"]
  foreach inst $flops {
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [mpcp_output_net $inst]
  }

  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tie [$bterm getNet]
  $bterm disconnect
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
    set used 0
    foreach term [$driver getITerms] {
      if {[$term getSigType] eq "SIGNAL" && [$term getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $driver
    }
  }
  $bterm connect $previous

  puts $listing "chain $index $clock [llength $flops]"
  foreach inst $flops {
    puts $listing [$inst getName]
  }
  puts "mpcp: scan chain $index on $clock, [llength $flops] flops"
  incr index
}
close $listing

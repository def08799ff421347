# PINS BY EDGE
# Each interface takes its own stretch of edge, with its pins evenly spread
# in bus order so that the chip's routing runs straight in. West carries the
# burst receiver above the keep-out, east the MAC receive in the lower half,
# and south the clocks, resets and scan, east of the keep-out. West and east
# pins are on met3, north and south on met2.
#
# The transmit path runs from the MAC on the east edge to the downstream
# encoder on the west edge, so both its buses face the top band above the
# grant row. Anywhere lower, the bus crosses the grant row's macros.
# The DBA report pins face MPCP receive at the east end of the north edge,
# the grant pins the grant queues at the west end, with AXI4-Lite between.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set clear [expr {$::env(KEEPOUT_SIZE) + 20.0}]

proc ports_in_order {patterns except} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name ni $except} {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

# Spreads the ports over one stretch of an edge, on the layer's tracks.
proc pin_group {patterns edge from to {except {}}} {
  upvar width width height height
  set names [ports_in_order $patterns $except]
  set count [llength $names]
  if {$count == 0} {
    utl::error FLW 902 "no ports match $patterns"
  }
  if {$edge in {west east}} {
    set layer met3
    set pitch 0.68
    set size {1.0 0.3}
  } else {
    set layer met2
    set pitch 0.46
    set size {0.28 1.0}
  }
  set step [expr {($to - $from) / $count}]
  if {$step < 2 * $pitch} {
    utl::error FLW 903 "$count pins of $patterns do not fit between $from and $to um"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {(floor($along / $pitch) + 0.5) * $pitch}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "mpcp: [format %3d $count] pins of $patterns on the $edge edge from [format %.0f $from] to [format %.0f $to] um"
}

set core [$block getCoreArea]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set band_bottom [expr {$core_top - $::env(TOP_BAND) * $core_height + 10.0}]

set split [expr {$clear + 0.48 * ($height - $clear)}]
pin_group {brx_*} west $clear $split
pin_group {denc_*} west $band_bottom [expr {$height - 20.0}]

pin_group {mac_rx_*} east 20.0 [expr {$height / 2.0}]
pin_group {mac_tx_*} east $band_bottom [expr {$height - 20.0}]

pin_group {dba_grant_*} north 20.0 [expr {0.17 * $width}]
pin_group {axi_*} north [expr {0.17 * $width}] [expr {0.58 * $width}] {axi_aclk axi_aresetn}
pin_group {dba_report_*} north [expr {0.58 * $width}] [expr {$width - 20.0}]

pin_group {clk rst_n axi_aclk axi_aresetn scan_en scan_in* scan_out*} south $clear [expr {$clear + 420.0}]

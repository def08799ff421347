# MACRO PLACEMENT
# The floorplan follows the data flow. Upstream runs west to east through the
# lower two thirds: the codeword buffers form two rows around a shared read
# channel, the lower row in R0 (port 1 on top) and the upper row in MX
# (port 1 below). Downstream runs east to west through the top band, with
# the grant queues and the round-trip table in a row under it, in MX so that
# port 0 faces north. Positions scale with the core.
source $::env(MPCP_ROOT)/flow/checks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_top [expr {$core_y + $core_height}]

set site_width 0.46
set channel 100.0                                     ;# between rows and beside each macro
set west_strip [expr {$::env(WEST_STRIP) * $core_width}]    ;# aligner
set top_band [expr {$::env(TOP_BAND) * $core_height}]    ;# grant intake, GATE builder, AXI, report FIFO

# SRAMs route cleanly with each top edge 0.8 um above a multiple of 6.9 um.
proc top_edge_up {top} {
  return [expr {ceil(($top - 0.8) / 6.9) * 6.9 + 0.8}]
}
proc top_edge_down {top} {
  return [expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}]
}
proc snap_x {x} {
  upvar core_x core_x site_width site_width
  return [expr {$core_x + ceil(($x - $core_x) / $site_width) * $site_width}]
}

proc find_macros {pattern count} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    mpcp_fail "expected $count macros named $pattern, found [llength $found]"
  }
  set sorted {}
  foreach name [lsort -dictionary [lmap inst $found {$inst getName}]] {
    lappend sorted [$block findInst $name]
  }
  return $sorted
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-50s %-3s at %9.3f %9.3f" [$inst getName] $orientation $x $y]
}

set buffers [find_macros *codeword_buffer* 5]
set grant_queues [find_macros *grant_queue* 2]
set round_trip [find_macros *round_trip_table* 1]
lassign [macro_size [lindex $buffers 0]] buffer_width buffer_height

# CODEWORD BUFFERS
# Writes enter the lower row from the south channel and the upper row from
# above; both rows read into the channel between them.
set lower_y [expr {[top_edge_up [expr {$core_y + $channel + $buffer_height}]] - $buffer_height}]
set upper_y [expr {[top_edge_up [expr {$lower_y + 2 * $buffer_height + $channel}]] - $buffer_height}]
set x [snap_x [expr {$core_x + $west_strip}]]
foreach inst [lrange $buffers 0 2] {
  put_macro $inst $x $lower_y R0
  if {$inst ne [lindex $buffers 2]} {
    lappend side_channels [list [expr {$x + $buffer_width}] $lower_y [expr {$x + $buffer_width + $channel}] [expr {$lower_y + $buffer_height}]]
  }
  set x [snap_x [expr {$x + $buffer_width + $channel}]]
}
set x [snap_x [expr {$core_x + $west_strip}]]
foreach inst [lrange $buffers 3 4] {
  put_macro $inst $x $upper_y MX
  if {$inst ne [lindex $buffers 4]} {
    lappend side_channels [list [expr {$x + $buffer_width}] $upper_y [expr {$x + $buffer_width + $channel}] [expr {$upper_y + $buffer_height}]]
  }
  set x [snap_x [expr {$x + $buffer_width + $channel}]]
}

# GRANT QUEUES AND ROUND-TRIP TABLE
# The row starts a little east of the west edge, or centred when the core is
# too narrow for that.
set grant_row_width [expr {2 * $channel}]
foreach inst [concat $grant_queues $round_trip] {
  set grant_row_width [expr {$grant_row_width + [lindex [macro_size $inst] 0]}]
}
set grant_row_x [expr {$core_x + min(0.08 * $core_width, ($core_width - $grant_row_width) / 2.0)}]
set grant_top [top_edge_down [expr {$core_top - $top_band}]]
set x [snap_x $grant_row_x]
foreach inst [concat $grant_queues $round_trip] {
  lassign [macro_size $inst] width height
  put_macro $inst $x [expr {$grant_top - $height}] MX
  if {$inst ne [lindex $round_trip 0]} {
    lappend side_channels [list [expr {$x + $width}] [expr {$grant_top - $height}] [expr {$x + $width + $channel}] $grant_top]
  }
  set x [snap_x [expr {$x + $width + $channel}]]
}

# CHANNELS
# The placer would fill the narrow channels between neighbouring macros with
# logic, and global routing then overflows at their mouths. Soft blockages
# keep them for the address registers and repair buffers.
foreach box $side_channels {
  lassign $box x1 y1 x2 y2
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

mpcp_check_macros

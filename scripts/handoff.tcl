# Usage: ODB=DB CORNER=ss_100C_1v60|ff_n40C_1v95 SDC="FILES" EXTRA_LIBS="FILES" OUT=DIR [FIRST=1]
# One corner a session: with several corners loaded, write_timing_model gives
# every view the slow corner's clock-to-output.
foreach name {ODB CORNER SDC EXTRA_LIBS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set out $::env(OUT)
set kit $::env(PDK_ROOT)/sky130A
set rules [dict create ss_100C_1v60 max ff_n40C_1v95 min]
if {![dict exists $rules $corner]} {
  puts "handoff: FAIL, no extraction rules for corner $corner"
  exit 1
}

# LIBRARIES AND DATABASE
read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach library $::env(EXTRA_LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
file mkdir $out

# CORNER-FREE VIEWS
if {[info exists ::env(FIRST)] && $::env(FIRST)} {
  write_abstract_lef -bloat_occupied_layers $out/mpcp.lef
  write_verilog $out/mpcp.v

  # Pin order: each port's edge and its position along that edge, from the
  # south-west corner.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set channel [open $out/mpcp_pins.txt w]
  puts $channel [format "%-24s %-6s %-6s %10s %10s" port edge layer x_um y_um]
  set rows {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$box xMin] <= [$die xMin]} {
          set edge west
          set key $y
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
          set key $y
        } elseif {[$box yMin] <= [$die yMin]} {
          set edge south
          set key $x
        } else {
          set edge north
          set key $x
        }
        lappend rows [list $edge $key [$term getName] [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  foreach row [lsort -index 1 -real [lsort -index 0 $rows]] {
    lassign $row edge key name layer x y
    lappend by_edge($edge) [format "%-24s %-6s %-6s %10.3f %10.3f" $name $edge $layer $x $y]
  }
  foreach edge {west north east south} {
    if {[info exists by_edge($edge)]} {
      puts $channel [join $by_edge($edge) \n]
    }
  }
  close $channel
  puts "handoff: wrote $out/mpcp.lef, $out/mpcp.v and $out/mpcp_pins.txt ([llength $rows] pin shapes)"
}

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
write_spef $out/mpcp_$corner.spef
read_spef $out/mpcp_$corner.spef

# TIMING VIEW
# The block's input driver belongs to the top, so set_driving_cell is left
# out; write_timing_model would otherwise add it to every clock arc.
set stripped [file join $out sdc_without_drivers_$corner.sdc]
set channel [open $stripped w]
foreach file $::env(SDC) {
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $channel $line
    }
  }
  close $source
}
close $channel
read_sdc $stripped
set_propagated_clock [all_clocks]
write_timing_model -library_name mpcp_$corner $out/mpcp_$corner.lib
file delete $stripped
puts "handoff: wrote $out/mpcp_$corner.spef and $out/mpcp_$corner.lib"

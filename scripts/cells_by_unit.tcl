# Usage: ODB=1_synth.odb openroad -exit scripts/cells_by_unit.tcl

set odb_file $::env(ODB)
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A unit is the first two levels of the instance path.
set cells {}
set area {}
set flops {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set path [split [string map {. /} [$inst getName]] /]
  set unit [join [lrange [lsearch -all -inline -not -regexp [lrange $path 0 end-1] {^_|^\$}] 0 1] /]
  if {$unit eq ""} { set unit "(top)" }
  if {[$master isBlock]} {
    dict lappend macros $unit [$inst getName]
    continue
  }
  dict incr cells $unit
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set area $unit [expr {[dict exists $area $unit] ? [dict get $area $unit] + $cell_area : $cell_area}]
  if {[$master isSequential]} { dict incr flops $unit }
}

set total_cells 0
set total_area 0.0
set total_flops 0
puts [format "%-40s %8s %8s %12s" unit cells flops "area um2"]
foreach unit [lsort [dict keys $cells]] {
  set unit_flops [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
  puts [format "%-40s %8d %8d %12.0f" $unit [dict get $cells $unit] $unit_flops [dict get $area $unit]]
  incr total_cells [dict get $cells $unit]
  incr total_flops $unit_flops
  set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts [format "%-40s %8d %8d %12.0f" total $total_cells $total_flops $total_area]
puts ""
foreach unit [lsort [dict keys $macros]] {
  puts "macros in $unit: [llength [dict get $macros $unit]]"
}

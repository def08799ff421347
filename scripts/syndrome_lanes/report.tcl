# Reports of the aligner's look-ahead into the syndrome lanes, sourced by
# sta.tcl (OpenSTA) and place.tcl (OpenROAD) once the design is linked and
# constrained. ::stage names the figures.

# D or CLK pins of the flops whose instance name matches (kind data or clock).
# The scan flops' SCD and SCE pins are data pins too and are left out.
proc flops_of {kind pattern} {
  set pins {}
  foreach pin [all_registers -${kind}_pins] {
    if {$kind == "data" && [get_property $pin lib_pin_name] != "D"} continue
    if {[regexp $pattern [get_full_name [get_cells -of_objects $pin]]]} { lappend pins $pin }
  }
  return $pins
}

# Cells on a path: the output pins of its data path, the launching flop's included.
proc depth {path} {
  set cells 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] == "output"} { incr cells }
  }
  return $cells
}

# One line for the worst path from FROM (clock pins, or "" for any) to TO
# (data pins); a path set that is empty prints NONE.
proc report_worst {label from to} {
  if {$to == "" || ($from != "" && [llength $from] == 0)} { puts [format "SLACK %-9s %-22s NONE" $::stage $label]; return "" }
  if {$from == ""} {
    set path [find_timing_paths -path_delay max -to $to -group_path_count 1]
  } else {
    set path [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1]
  }
  if {$path == ""} { puts [format "SLACK %-9s %-22s unconstrained" $::stage $label]; return "" }
  puts [format "SLACK %-9s %-22s %7.3f ns  arrival %7.3f ns  depth %2d  %s -> %s" $::stage $label \
    [get_property $path slack] [get_property [lindex [get_property $path points] end] arrival] [depth $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  return $path
}

set lanes [flops_of data {^u_fec/syndrome/lanes}]
if {[llength $lanes] != 144} { puts "ERROR: [llength $lanes] lane registers, not 144"; exit 1 }
set lanes_q [flops_of clock {^u_fec/syndrome/lanes}]
set previous_q [flops_of clock {^u_aligner/previous_word}]
set aligner_q [flops_of clock {^u_aligner/}]
set early [flops_of data {^u_aligner/early_header}]
set queue [flops_of data {^u_fec/queue_syndromes}]
set accumulator [flops_of data {^u_fec/syndrome/accumulator}]

report_worst lanes {} $lanes
report_worst lanes_from_previous $previous_q $lanes
report_worst lanes_from_aligner $aligner_q $lanes
report_worst lanes_to_accumulator $lanes_q $accumulator
report_worst lanes_to_queue $lanes_q $queue
report_worst early_header {} $early
report_worst brx_to_early [get_ports {brx_data[*]}] $early

foreach {name pattern} {
  aligner {^u_aligner/}
  syndrome {^u_fec/syndrome/}
  chien {^u_fec/chien/}
  root_queue {^u_fec/root_queue/}
  evaluators {^u_fec/g_unit}
  fec_control {^u_fec/[^/]+$}
  solver_stub {^u_fec/solver/}
} {
  report_worst "unit_$name" {} [flops_of data $pattern]
}
puts "CELLS $::stage [llength [get_cells -hierarchical *]]"

puts "=== $::stage PATH lanes"
report_checks -path_delay max -to $lanes -format full -digits 3 -fields {fanout cap slew}
puts "=== $::stage PATH lanes_from_previous"
report_checks -path_delay max -from $previous_q -to $lanes -format full -digits 3 -fields {fanout cap slew}
puts "=== $::stage PATH from_lanes"
report_checks -path_delay max -from $lanes_q -format full -digits 3 -fields {fanout cap slew}
if {$early != ""} {
  puts "=== $::stage PATH early_header"
  report_checks -path_delay max -to $early -format full -digits 3 -fields {fanout cap slew}
}

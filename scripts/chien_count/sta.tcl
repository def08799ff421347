# DESIGN
# BUFFERS=removed takes ABC's fanout buffers out, as the flow's floorplan
# does, and needs OpenROAD with the platform's LEF files. TOP, SCOPE,
# NETLIST and EXTRA_LIBS time the whole block's netlist instead (TOP=mpcp,
# SCOPE=u_fec, the SRAM views in EXTRA_LIBS).
set unbuffered [expr {[info exists ::env(BUFFERS)] && $::env(BUFFERS) eq "removed"}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "fec_decoder"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "netlist.v"}]
set scope [expr {[info exists ::env(SCOPE)] ? "$::env(SCOPE)/" : ""}]
set extra_libs [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]

if {$unbuffered} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
}
foreach lib [concat $::env(LIB) $extra_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
if {$unbuffered} {
  remove_buffers
}

# CLOCK
create_clock -name clk -period 12.8 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The resizer buffers the nets again for slew and capacitance alone, with
# no wire, in place of ABC's trees.
if {$unbuffered} {
  repair_design
}

# PATHS
proc registers {pattern} {
  set cells {}
  foreach pin [get_pins -of_objects [get_nets $pattern]] {
    if {[regexp {/Q$} [get_full_name $pin]]} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  if {[llength $cells] == 0} {
    error "no register drives $pattern"
  }
  return $cells
}

# Depth counts the cells from the launching register's output to the
# endpoint, and buffers apart.
proc report_path {name args} {
  sta::redirect_string_begin
  report_checks -path_delay max -format full -digits 3 {*}$args
  set report [sta::redirect_string_end]
  puts $report
  set cells 0
  set buffers 0
  set slack ""
  foreach line [split $report "\n"] {
    if {[regexp {/(X|Y) \((sky130_fd_sc_hd__[a-z0-9]+)_[0-9]+\)} $line match pin cell]} {
      incr cells
      if {[regexp {__(buf|clkbuf)$} $cell]} {
        incr buffers
      }
    }
    regexp {^\s+(-?[0-9.]+)\s+slack} $line match slack
  }
  if {$slack eq ""} {
    error "no path for $name"
  }
  puts "PATH $name slack $slack"
  puts "DEPTH $name [expr {$cells - $buffers}] logic cells and $buffers buffers"
}

set counted [registers ${scope}chien/counted*]
set flags [registers ${scope}corrected_block_error*]
report_path counted_to_error -from $counted -to $flags
report_path counted_to_late_fail -from $counted -to [registers ${scope}entry_late_fail*]
report_path counted_to_events -from $counted -to [registers ${scope}event_*]
report_path from_counted -from $counted
report_path into_counted -to $counted
report_path into_chien -to [get_pins ${scope}chien/*/D]
report_path register_to_register -from [all_registers] -to [all_registers]

# The root check's own register, where there is one
if {[llength [get_nets -quiet ${scope}chien/missing_roots*]] > 0} {
  report_path into_missing_roots -to [registers ${scope}chien/missing_roots*]
}
report_path into_root_count -to [registers ${scope}chien/root_count*]

# Usage: ODB=DB SDC=FILE [EXTRA_LIBS="FILES"] [SPEF=FILE]
#        openroad -no_init -exit scripts/scan_en_settle.tcl
# The settling time of scan_en in scan shift at ss_100C_1v60: the delay
# from the scan_en pin through its buffer tree to the last and to the first
# scan enable or clock-gate test enable that it reaches, with the shift
# constraints and the given parasitics (placement estimate without SPEF).
# Sign-off's own shift timing checks these paths against the 20 ns budget;
# this script only gives the figure that the integration notes quote.

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

proc fail {message} {
  puts "scan_en_settle: FAIL, $message"
  exit 1
}

foreach name {ODB SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set libraries [list $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
if {[info exists ::env(EXTRA_LIBS)]} {
  lappend libraries {*}$::env(EXTRA_LIBS)
}
set spef ""
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
foreach file [concat [list $::env(ODB)] $libraries $::env(SDC) $spef] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

define_corners slow
foreach library $libraries {
  read_liberty -corner slow $library
}
read_db $::env(ODB)
# The port budgets count from the clock tree's mean arrival (at_mean_arrival
# in the SDC), which the constraints take only once the tree is built.
set ::clock_tree_built 1
foreach file $::env(SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
  puts "scan_en_settle: parasitics from $spef"
} else {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/sky130hd
  set ::env(CORNERS) slow
  source [file dirname [info script]]/../flow/layer_rc.tcl
  estimate_parasitics -placement
  puts "scan_en_settle: placement parasitics"
}

# Each path's first point is the port with its input delay, its last the
# enable pin, so the difference is the delay inside the block. Every enable
# pin's own path is read, since the worst slack need not be the longest delay.
set port [get_ports scan_en]
if {[llength $port] != 1} {
  fail "no port scan_en"
}
foreach {kind label} {max last min first} {
  set ends [find_timing_paths -from $port -path_delay $kind -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    fail "no timed $kind path from scan_en"
  }
  set best ""
  set worst_slack ""
  foreach end $ends {
    set points [get_property $end points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    if {$best eq "" || ($kind eq "max" && $delay > $best) || ($kind eq "min" && $delay < $best)} {
      set best $delay
      set best_pin [get_full_name [get_property [lindex $points end] pin]]
    }
    set slack [get_property $end slack]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
    }
  }
  puts [format "scan_en_settle: %d enable pins, %s reached after %.3f ns at %s, worst %s slack %.3f ns" \
    [llength $ends] $label $best $best_pin [expr {$kind eq "max" ? "setup" : "hold"}] $worst_slack]
}

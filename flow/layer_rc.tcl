# WIRE PARASITICS BY CORNER
# The platform values are correlated with routed sky130hd blocks at nominal
# RC. Each corner scales them by the ratio of the kit's max or min extraction
# rules to its nominal ones, so that placement sees the corner spread.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set layers {li1 met1 met2 met3 met4 met5}

proc rcx_layer_totals {file} {
  set totals {}
  set channel [open $file]
  set layer ""
  set in_table 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^Metal (\d+) (OVER|RESOVER) 0$} $line -> index kind]} {
      set layer $index
      set in_table $kind
      continue
    }
    if {[string match "END DIST*" $line]} {
      set in_table 0
      continue
    }
    if {$in_table eq "" || $in_table == 0 || ![regexp {^[0-9.]+ } $line]} continue
    lassign $line distance coupling fringe resistance
    if {$in_table eq "OVER" && $coupling > 0} {
      dict lappend totals $layer,c [expr {2.0 * $coupling + $fringe}]
    }
    if {$in_table eq "RESOVER"} {
      dict lappend totals $layer,r $resistance
    }
  }
  close $channel
  dict for {key values} $totals {
    dict set totals $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $totals
}

set nominal [rcx_layer_totals $rules_dir/rules.openrcx.sky130A.nom.calibre]
set corner_rules [dict create slow max fast min]

# Platform values
set platform_rc {}
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
while {[gets $channel line] >= 0} {
  if {[regexp {set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)} $line -> layer capacitance resistance]} {
    dict set platform_rc $layer [list $capacitance $resistance]
  }
  if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
    set_layer_rc -via $via -resistance $resistance
  }
}
close $channel

foreach corner $::env(CORNERS) {
  set scaled [rcx_layer_totals $rules_dir/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre]
  foreach layer $layers {
    set index [expr {[lsearch $layers $layer] + 1}]
    lassign [dict get $platform_rc $layer] capacitance resistance
    set c_ratio [expr {[dict get $scaled $index,c] / [dict get $nominal $index,c]}]
    set r_ratio [expr {[dict get $scaled $index,r] / [dict get $nominal $index,r]}]
    set_layer_rc -corner $corner -layer $layer \
      -capacitance [expr {$capacitance * $c_ratio}] \
      -resistance [expr {$resistance * $r_ratio}]
  }
  set_wire_rc -corner $corner -signal -layer met2
  set_wire_rc -corner $corner -clock -layer met3
}

# Global routing trial on a saved database, to judge a routing change before
# a full run. Run with the flow's environment:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=DIR \
#     run RUN_SCRIPT=scripts/grt_macro_trial.tcl TRIAL_IN=5_1_grt.odb TRIAL_SDC=5_1_grt.sdc \
#     TRIAL_MACRO_MET4=0|1 TRIAL_ITERATIONS=N RUN_LOG_NAME_STEM=NAME
# It routes the database's placement afresh with the flow's global routing
# settings and N extra iterations (the flow's 10 by default), once, and writes nothing back. With TRIAL_MACRO_MET4=1 global
# routing may not plan met4 over the SRAM macros: their met4 obstructions
# leave gaps that global routing counts as tracks, while the detailed
# router cannot use them. It then reports, by layer, how many nets have a
# guide inside a macro (shrunk by one gcell), where the macros' obstructions
# cover met1 to met3 whole.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRIAL_IN) $::env(TRIAL_SDC)
source $::env(MPCP_ROOT)/flow/pre_global_route.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$::env(TRIAL_MACRO_MET4)} {
  foreach inst $macros {
    set box [$inst getBBox]
    set_global_routing_region_adjustment \
      [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \
      -layer met4 -adjustment 1.0
  }
  puts "grt_macro_trial: met4 closed to global routing over [llength $macros] macros"
}

global_route -congestion_iterations $::env(TRIAL_ITERATIONS) -verbose

# Guides inside a macro, one gcell (6.9 um, as route.guide gives it) in
# from its edges.
set gcell [expr {round(6.9 * $dbu)}]
set inside {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    foreach inst $macros {
      set m [$inst getBBox]
      if {[$box xMin] >= [$m xMin] + $gcell && [$box xMax] <= [$m xMax] - $gcell &&
          [$box yMin] >= [$m yMin] + $gcell && [$box yMax] <= [$m yMax] - $gcell} {
        dict set inside $layer [$net getName] 1
        break
      }
    }
  }
}
set names {}
dict for {layer nets} $inside {
  lappend names {*}[dict keys $nets]
}
puts "grt_macro_trial: nets with a guide inside a macro: [lsort -unique $names]"
foreach layer {li1 met1 met2 met3 met4 met5} {
  set count [expr {[dict exists $inside $layer] ? [dict size [dict get $inside $layer]] : 0}]
  puts "grt_macro_trial: $count nets with a $layer guide inside a macro"
}

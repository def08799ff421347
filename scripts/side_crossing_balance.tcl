# Usage: IN_ODB=DB OUT_ODB=DB THREADS=N SRAM_LIBS="FILES" MPCP_ROOT=DIR PLATFORM_DIR=DIR CORNERS="slow fast"
#        LAYER_PARASITICS_FILE=DIR/flow/layer_rc.tcl openroad -no_init -exit scripts/side_crossing_balance.tcl
# Runs the crossing balance on a copy of a clock-tree database, with the
# flow's corners, SDC and placement parasitics, and writes the result.

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set_thread_count $::env(THREADS)
define_corners slow fast
foreach corner {slow fast} library {ss_100C_1v60 ff_n40C_1v95} {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd__$library.lib
  foreach sram $::env(SRAM_LIBS) {
    read_liberty -corner $corner $sram
  }
}
read_db $::env(IN_ODB)
source $::env(MPCP_ROOT)/flow/padding.tcl

set ::clock_tree_built 1
read_sdc $::env(MPCP_ROOT)/constraints/mpcp.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

proc side_report {label} {
  foreach corner {slow fast} {
    puts [format "side: %-6s %-5s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f TNS %10.3f" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  puts "side: $label [llength [[ord::get_db_block] getInsts]] instances"
}

side_report before
set start [clock seconds]
source $::env(MPCP_ROOT)/flow/crossing_balance.tcl
puts "side: crossing balance took [expr {[clock seconds] - $start}] s"

# As in flow/post_cts.tcl, the SDC is read again so that the port budgets
# refer to a register near the new mean.
read_sdc $::env(MPCP_ROOT)/constraints/mpcp.sdc
estimate_parasitics -placement
side_report after
write_db $::env(OUT_ODB)

# PLACEMENT TIMING REPORT
# Worst paths at the slow corner and hold at the fast one, written next to
# the flow's own reports.
proc mpcp_timing_report {stage} {
  set file $::env(REPORTS_DIR)/mpcp_$stage.rpt
  set channel [open $file w]
  foreach corner {slow fast} {
    puts $channel [format "%-5s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f TNS %10.3f" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  close $channel
  report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 3 >> $file
  report_checks -scenes fast -path_delay min -group_path_count 3 -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts "mpcp: timing report in $file"
  set channel [open $file]
  puts [join [lrange [split [read $channel] \n] 0 1] \n]
  close $channel
}

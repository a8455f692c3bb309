# Timing report of a stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TIMING_STAGE)
load_design $stage.odb $stage.sdc
if {[info exists ::env(TIMING_CLOCK_TREE)]} {
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_SDC)
}
estimate_parasitics -placement

# Setup at the slow corner, hold at both
set report $::env(REPORTS_DIR)/timing_$stage.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
foreach corner {slow fast} {
  puts "corner $corner: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]] ps"
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing: report in $report"

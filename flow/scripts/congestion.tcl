# Global route congestion of a placed stage

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CONGESTION_STAGE)
load_design $stage.odb $stage.sdc
source $::env(FASTROUTE_TCL)

# Route globally, leaving overflow in place, and report it by layer
set report $::env(REPORTS_DIR)/congestion_$stage.rpt
global_route -allow_congestion -verbose -congestion_report_file $report
puts "congestion: markers in $report"

# Routes again the nets named in a detailed-route violation report, with
# every other net held, in one pass (make route-fix). A held route leaves
# violations between new wires and held ones that its router cannot move;
# the wires of every net that they name come off and are routed again here.
# ROUTE_FIX_REPORT names the report in the reports folder, and the pass
# writes its own violations to the same report. ROUTE_STAGE names the
# routed database in the results folder (5_2_route unless set) and
# ROUTE_SDC its constraints (5_1_grt.sdc unless set); the pass replaces
# that database and keeps the one before as its .previous.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_save.tcl]
erase_non_stage_variables route

if {![env_var_exists_and_non_empty ROUTE_FIX_REPORT]} {
  error "route-fix: ROUTE_FIX_REPORT names no report"
}
set stage [route_stage]
load_design $stage.odb [route_sdc]
set block [ord::get_db_block]
set nets [route_report_nets $::env(REPORTS_DIR)/$::env(ROUTE_FIX_REPORT)]
route_unwire $nets
puts "route-fix: [dict size $nets] nets from $::env(ROUTE_FIX_REPORT) to route again"
route_held $block [list -verbose 1 {*}[route_stock_arguments]] \
  $::env(REPORTS_DIR)/$::env(ROUTE_FIX_REPORT)
if {![design_is_routed]} {
  error "route-fix: nets left unrouted"
}
route_write $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/$stage.previous.odb

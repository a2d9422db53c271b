# The detailed router's rule check on a whole written route (make
# route-check), in a session of its own. A held route's own count misses
# violations whose edge or corner lies on a held wire: the router takes held
# wires as fixed shapes and checks end-of-line and corner rules only from
# the wires that it routes. On run 028's closing route it counted 0, and
# the same checker over the whole layout found 1,122, 1,118 of them between
# a routed net and a held one. This check reads every wire as routed, writes
# its markers to ROUTE_CHECK_REPORT in the reports folder (the format of the
# router's own -output_drc, which make route-fix reads) and stores its count
# as the route's violation count, which the later stages require to be 0.
# ROUTE_STAGE names the database (5_2_route unless set) and ROUTE_SDC its
# constraints (5_1_grt.sdc unless set).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_save.tcl]
erase_non_stage_variables route

foreach name {ROUTE_CHECK_REPORT} {
  if {![env_var_exists_and_non_empty $name]} {
    error "route-check: $name is not set"
  }
}
set stage [route_stage]
load_design $stage.odb [route_sdc]
set block [ord::get_db_block]
if {![design_is_routed]} {
  error "route-check: $stage.odb has unrouted nets"
}
set report $::env(REPORTS_DIR)/$::env(ROUTE_CHECK_REPORT)
file delete $report
log_cmd drt::check_drc -output_file $report -marker_name route_check
set category [$block findMarkerCategory route_check]
if {$category eq "NULL"} {
  error "route-check: the check wrote no marker category"
}
set violations [$category getMarkerCount]
if {$violations && ![file exists $report]} {
  error "route-check: $violations markers but no report $report"
}
if {$violations} {
  # every marker must name a net, or make route-fix could not take it up
  set nets [route_report_nets $report]
  puts "route-check: [dict size $nets] nets named"
}
set property [odb::dbIntProperty_find $block route_violations]
if {$property eq "NULL"} {
  odb::dbIntProperty_create $block route_violations $violations
} else {
  $property setValue $violations
}
puts "route-check: $violations violations in $stage.odb"
route_write $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/$stage.unchecked.odb

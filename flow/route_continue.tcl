source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_save.tcl]
erase_non_stage_variables route

# 5_1_grt starts a route, 5_2_route continues the saved one
set start $::env(ROUTE_FROM)
if {$start ni {5_1_grt 5_2_route}} {
  error "ROUTE_FROM must be 5_1_grt or 5_2_route, not '$start'"
}
load_design $start.odb 5_1_grt.sdc
source_step_tcl PRE DETAIL_ROUTE
if {$start eq "5_1_grt" && ![grt::have_routes]} {
  error "5_1_grt.odb has no global route"
}
set_propagated_clock [all_clocks]

# round cap
set arguments {}
if {[env_var_exists_and_non_empty ROUTE_ROUNDS]} {
  set rounds $::env(ROUTE_ROUNDS)
  if {![string is integer -strict $rounds] || $rounds < 1} {
    error "ROUTE_ROUNDS must be a whole number of rounds, 1 or more, not '$rounds'"
  }
  # A continuation restarts the router's schedule at round 0, and rounds 0
  # to 2 then only route nets that have no wires and count the violations
  # of the saved ones. Four rounds is the least that repairs anything.
  if {$start eq "5_2_route" && $rounds < 4} {
    error "ROUTE_ROUNDS=$rounds would only re-check the saved route, and a continuation needs 4 rounds or more"
  }
  lappend arguments -droute_end_iter [expr {$rounds - 1}]
}

# The saved database keeps the pin access of the route that wrote it, and
# with or without a new pin access a continuation gave the same rounds (run
# record "Continuing a detailed route from its saved database"), so the 12
# minutes of run 009's pin access are not spent again.
if {$start eq "5_2_route"} {
  lappend arguments -no_pin_access
}

route_stock $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/drt_antennas.log $arguments
report_design_area

route_write $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route.previous.odb

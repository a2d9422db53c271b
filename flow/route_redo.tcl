# Detailed route of the whole block again from the guides that the database
# keeps, after a repair on the route (make route-redo). The held route
# (route_held in route_save.tcl) leaves violations between its new wires
# and held ones that the router does not check (run 028: 1,122 at
# sign-off); a whole route checks every wire. Every signal and clock
# net's wire is taken off (stepping B keeps its clock wires), the guides of the global and incremental global
# routes stay, and the stock detailed route runs with its pin access. The
# route before is kept as <stage>.previous.odb. The stage is the base's
# detailed route (5_2_route) unless ROUTE_STAGE names another: stepping B's
# patch route (6_0_route) is routed in full in the same way.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_save.tcl]
erase_non_stage_variables route

set stage [route_stage]
load_design $stage.odb [route_sdc]
source_step_tcl PRE DETAIL_ROUTE
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Stepping B keeps the base's clock wires (ROUTE_REDO_KEEP=CLOCK), since
# its clock tree is frozen. They are written again as FIXED, since the
# router otherwise reroutes a kept net that meets a violation (on gcd, one
# of six clock nets). A clock net that the patch unwired is routed.
set keep [expr {[env_var_exists_and_non_empty ROUTE_REDO_KEEP] ? $::env(ROUTE_REDO_KEEP) : {}}]
set wires 0
set kept 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {[$net getSigType] in $keep && $wire ne "NULL"} {
    wire_fix $net
    incr kept
    continue
  }
  # a net of more than one pin needs a guide, with wires or without (a
  # net that route-eco ROUTE_ECO_DETAIL=none left unwired)
  if {[llength [$net getGuides]] == 0 && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unguided [$net getName]
  }
  if {$wire eq "NULL"} {
    continue
  }
  odb::dbWire_destroy $wire
  incr wires
}
if {[llength $unguided]} {
  error "route-redo: [llength $unguided] nets of two or more pins have no guide, for example [lrange $unguided 0 4]"
}
puts "route-redo: $wires wires taken off, $kept kept ($keep)"

set arguments {}
if {[env_var_exists_and_non_empty ROUTE_ROUNDS]} {
  lappend arguments -droute_end_iter [expr {$::env(ROUTE_ROUNDS) - 1}]
}
route_stock $::env(REPORTS_DIR)/${stage}_redo_drc.rpt $::env(REPORTS_DIR)/${stage}_antennas_redo.log $arguments
route_write $::env(RESULTS_DIR)/$stage.odb $::env(RESULTS_DIR)/$stage.previous.odb

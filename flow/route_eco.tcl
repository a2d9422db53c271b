# Timing repair on the detailed routes (make route-eco)
#
# The detailed route is timed on parasitics extracted from its wires, the
# setup, slew and hold misses that are left are repaired there, only the new
# and resized cells are legalized, the wires of every net whose pins changed
# are taken out, and the global and detailed routers route those nets again
# round the wires that stay. The route before the first repair is kept
# as 5_2_route.pre_eco.odb. ROUTE_STAGE names another stage's route
# (stepping B's 6_0_route).
# ROUTE_ECO_REPAIRS names the repairs to run (design, split, wiresplit,
# skew, setup, hold; design, setup and hold unless set). split buffers the
# far loads of a net whose loads miss the slew limit on the extraction,
# wiresplit the loads at the end of long wires on paths under the setup
# margin (slew_split.tcl), and skew clocks a register whose input is under
# the setup margin later through a delay cell (route_skew.tcl). The closing step of the flow runs design and hold only, after
# the threshold-voltage swap has taken setup as far as it goes without new
# wires, since every net that the setup repair tries loses its wires.
# ROUTE_ECO_DETAIL names how the nets taken off are routed in detail: held
# (the default), with every other net held as fixed shapes, or none, where
# the stage stops after the incremental global route and writes the
# database with those nets unwired, for make route-redo to route the whole
# block again from its guides. The held route leaves violations against held
# wires that its router does not check (run 028: 1,122 at sign-off).
# ROUTE_SETUP_MARGIN (ps) is the setup repair's target over zero.
set repairs [expr {[info exists ::env(ROUTE_ECO_REPAIRS)] && $::env(ROUTE_ECO_REPAIRS) ne "" ? $::env(ROUTE_ECO_REPAIRS) : "design setup hold"}]
set detail [expr {[info exists ::env(ROUTE_ECO_DETAIL)] && $::env(ROUTE_ECO_DETAIL) ne "" ? $::env(ROUTE_ECO_DETAIL) : "held"}]
if {$detail ni {held none}} {
  error "route-eco: ROUTE_ECO_DETAIL takes held or none, not '$detail'"
}
foreach repair $repairs {
  if {$repair ni {design split wiresplit skew setup hold}} {
    error "route-eco: ROUTE_ECO_REPAIRS takes design, split, wiresplit, skew, setup and hold, not '$repair'"
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/route_save.tcl
source $flow_dir/hold_repair.tcl
source $flow_dir/slew_split.tcl
source $flow_dir/route_skew.tcl
# The stage repairs as the global-route stage does and routes as the
# detailed-route stage does, so the variables of neither are erased.

set stage [route_stage]
route_load_unconstrained $stage
set block [ord::get_db_block]
if {![design_is_routed]} {
  error "route-eco: $stage.odb has unrouted nets"
}

# parasitics extracted from the route as it stands, by route_extract.tcl in
# a session of its own
set spef $::env(RESULTS_DIR)/$stage.spef
if {![file exists $spef]} {
  error "route-eco: no $spef"
}

# cells as routed
set before [block_state $block]

# The repairs are bounded as at global route. They read the extracted
# parasitics of a net until they change it, and estimate it from placement
# from then on. The estimate comes first and the extraction is read over it.
# The incremental global route starts before any change, since the router
# follows each changed net from then on (started after the repair, its
# callbacks crashed the first pin swap).
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -placement
# the committed SDC on the extraction, as the sign-off reads it
route_constraints $spef
# Asking whether the design has global routes loads them from the guides
# that the database keeps; without that, the repair's first buffer tree
# found no global route to the net's pins (RSZ-0074).
if {![grt::have_routes]} {
  error "route-eco: $stage.odb keeps no global route"
}
global_route -start_incremental
puts "route-eco: repairs $repairs"
if {"design" in $repairs} {
  repair_design_helper
}
set setup_margin [expr {[info exists ::env(ROUTE_SETUP_MARGIN)] && $::env(ROUTE_SETUP_MARGIN) ne "" ? $::env(ROUTE_SETUP_MARGIN) : 0}]
if {"split" in $repairs} {
  puts "route-eco: [split_slew_nets $block] nets split for slew"
}
if {"wiresplit" in $repairs} {
  puts "route-eco: [split_setup_nets $block $setup_margin] nets split for setup"
  report_worst_slack -max
}
if {"skew" in $repairs} {
  puts "route-eco: [skew_capture_flops $block $setup_margin] registers clocked later for setup"
  report_worst_slack -max
}
if {"setup" in $repairs} {
  repair_timing_helper -setup -setup_margin $setup_margin -max_iterations 200 -repair_tns 100 -skip_last_gasp
}
if {"hold" in $repairs} {
  puts "route-eco: [repair_hold_bounded $block route-eco] cells from hold repair"
}

# new and resized cells
set movable [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
    dict set movable $name 1
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    dict set movable $name 1
  }
}
set removed 0
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "route-eco: $added cells added, $resized resized, $removed removed"

# Only those move: the others are locked while the placer legalizes.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a cell that is new or whose master, place or pins changed is
# routed again, since its old wires no longer meet its pins; a removed
# cell's nets are among them through the cells that they still reach. So is
# every net that the repair left without wires: it takes the wires off each
# net that it tries, kept or not.
set touched [changed_nets $block $before]
set unwired [unwired_nets $block]
# and the nets of every cell within a row height of a new or resized one
set halo [[lindex [$block getRows] 0] getSite]
set halo [$halo getHeight]
lassign [neighbour_nets $block $movable $halo $touched] touched beside
route_unwire $touched
puts "route-eco: [dict size $touched] nets changed or beside a changed cell ($beside beside), [llength $unwired] without wires, to route again"
# with the global-route stage's layer settings
source $flow_dir/grt_pre.tcl
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt

# The new cells need access points, so the pin access runs again. With no
# net to route again the detailed router is not started (its pin access
# alone took 7.8 minutes on the block in run 021).
# Every net that keeps its wires is held as fixed shapes while the router
# runs, so that it routes only the nets without wires (route_held); make
# route-fix takes up any violations left, from the report named here.
if {$detail eq "none"} {
  # no detailed route: the count stored is that of the nets left without
  # wires, so that no later stage takes the database for a clean route
  set open [route_store_unwired $block]
  puts "route-eco: no detailed route, $open nets without wires left for make route-redo"
} elseif {[dict size $touched] || [llength $unwired]} {
  set violations [route_held $block \
    [list -drc_report_iter_step 5 -verbose 1 {*}[route_stock_arguments]] \
    $::env(REPORTS_DIR)/5_route_held_drc.rpt [changed_cells $block $before]]
} else {
  puts "route-eco: no net changed, no detailed route"
}
if {$detail eq "held" && ![design_is_routed]} {
  error "route-eco: nets left unrouted"
}
report_design_area
# the route before its first repair stays as it was
set first $::env(RESULTS_DIR)/$stage.pre_eco.odb
route_write $::env(RESULTS_DIR)/$stage.odb \
  [expr {[file exists $first] ? "$::env(RESULTS_DIR)/$stage.previous.odb" : $first}]

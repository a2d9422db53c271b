# clock balance, then repair, on the global routes
# Both repairs are bounded as after the tree.
source [file join [file dirname [info script]] hold_repair.tcl]
estimate_parasitics -global_routing
puts "grt_post: on the global routes before any change"
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental

# The tree was balanced on estimated wires. On the global routes of run 017
# the west trunk stage read 130 ps at SS and 101 ps at FF, where the router
# had taken the trunk round the band's crowded M6 along the die's north
# edge, and the leaves of one bank's gates drifted 60 ps apart. The tree is
# balanced again on the global routes, each round after the new delay cells
# are legalized and their nets routed.
# The estimate from placement comes first only to clear the nets that the
# balance's edits left marked: the estimate from global routes keeps them,
# and the next repair then stops on them (EST-0104, run 018).
proc grt_balance_refresh {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  global_route -start_incremental
}
source [file join [file dirname [info script]] clock_skew.tcl]
source [file join [file dirname [info script]] clock_offsets.tcl]
balance_clock [ord::get_db_block] 50 [skew_leads [ord::get_db_block] $clock_offsets] {20 10} BUFx2_ASAP7_75t_L 6 grt_balance_refresh
grt_balance_refresh
puts "grt_post: after the clock balance"
report_worst_slack -max
report_worst_slack -min

repair_design_helper
# Run 017 stopped this repair after 15 iterations at -74 ps while it was
# still gaining (-128 ps to -78 ps in the first 10).
repair_timing_helper -setup -max_iterations 200 -repair_tns 0 -skip_last_gasp
# the margin at global route (GRT_HOLD_SLACK_MARGIN, config.mk) covers the
# hold that the detailed route takes from the global route's estimate
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
puts "grt_post: [repair_hold_bounded [ord::get_db_block] grt_post] cells from hold repair"
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

source [file join [file dirname [info script]] grt_channels.tcl]

# Fill on stepping B's patch route once it has no violations (the stage
# 6_1_fill of make eco-b): filler cells, the supply connections of the new
# cells and the timing on global-route parasitics for the log.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_route.odb 6_0_route.sdc
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

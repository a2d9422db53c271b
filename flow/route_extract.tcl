# Timing of a detailed route on parasitics extracted from its wires
# (make route-timing, and before and after make route-eco). The SPEF is
# written beside the database as ROUTE_EXTRACT.spef.
#
# The extraction runs in a session of its own: after extract_parasitics in
# the same session, the detailed router found guides that no longer reached
# the pins of nets that it had not touched ("pin not visited") and crashed
# (gcd, run record "Timing repair on the detailed routes").
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] route_save.tcl]
set from $::env(ROUTE_EXTRACT)
route_load_unconstrained $from
if {![design_is_routed]} {
  error "route-timing: $from.odb has unrouted nets"
}
if {![env_var_exists_and_non_empty RCX_RULES]} {
  error "route-timing: the platform names no extraction rules (RCX_RULES)"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$from.spef
write_spef $spef
# the committed SDC on these parasitics, as the sign-off reads it
route_constraints $spef
puts "route-timing: $from on extracted parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1

# Procedures shared by the detailed-route stages (route_continue.tcl and
# route_eco.tcl).

# the stock detailed-route stage's own options
proc route_stock_arguments {} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  return $arguments
}

# The count that the router ends with is kept in the database, and the later
# stages start only where it is zero.
proc route_store_violations {} {
  set violations [drt::detailed_route_num_drvs]
  set block [ord::get_db_block]
  set property [odb::dbIntProperty_find $block route_violations]
  if {$property eq "NULL"} {
    set property [odb::dbIntProperty_create $block route_violations $violations]
  } else {
    $property setValue $violations
  }
  puts "route_violations $violations"
  return $violations
}

# Write beside the saved database and swap at the end, so that a session that
# ends during the write leaves the last whole database in place. The one
# replaced is kept under the name given.
proc route_write {saved previous} {
  set next [file rootname $saved].next.odb
  log_cmd write_db $next
  if {[file exists $saved]} {
    file rename -force $saved $previous
  }
  file rename $next $saved
}

# One extraction serves both corners: the platform's rules have one process
# corner, and the corners differ only in their cells. A SPEF read once
# reaches only the first corner, so it is read for each.
proc route_read_spef {spef} {
  if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

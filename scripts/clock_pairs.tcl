# worst setup slack between the clock tree's leaf groups, for
# scripts/clock_offsets.py (make clock-pairs)
#
# Loads CHECK_ODB at the slow corner in the functional mode, with
# global-route parasitics where the database has global routes and
# placement estimates where it has not, and writes one line per path with
# slack under CLOCK_PAIRS_SLACK ps: launching group, capturing group, slack.
# Ports count as IO, macros as MACRO, clock gates as GATE. A second file
# (.groups) gives each leaf group's register count.
proc fail {text} {
  puts "clock_pairs: FAIL: $text"
  exit 1
}
foreach name {CHECK_ODB CLOCK_PAIRS_OUT CLOCK_PAIRS_SLACK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name not set"
  }
}
if {![file exists $::env(CHECK_ODB)]} {
  fail "no database $::env(CHECK_ODB)"
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow]
source [file join $flow_dir clock_skew.tcl]
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $::env(SF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $flow_dir clock_wires.tcl]
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "clock_pairs: global-route parasitics"
} else {
  estimate_parasitics -placement
  puts "clock_pairs: placement parasitics"
}
set registers [skew_registers $block]
if {![dict size $registers]} {
  fail "no register with a clock"
}

proc pin_group {pin} {
  global registers
  if {[sta::Pin_is_top_level_port $pin]} {
    return IO
  }
  set inst [sta::sta_to_db_inst [sta::Pin_instance $pin]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return MACRO
  }
  if {[string match ICG* [$master getName]]} {
    return GATE
  }
  if {![dict exists $registers [$inst getName]]} {
    fail "path point [$inst getName] ([$master getName]) is neither port, macro, gate nor register"
  }
  return [dict get $registers [$inst getName]]
}

set out [open $::env(CLOCK_PAIRS_OUT) w]
set paths 0
foreach path [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 8 \
    -unique_paths_to_endpoint -slack_max $::env(CLOCK_PAIRS_SLACK)] {
  puts $out "[pin_group [get_property $path startpoint]] [pin_group [get_property $path endpoint]] [get_property $path slack]"
  incr paths
}
close $out
set counts [dict create]
dict for {name group} $registers {
  dict incr counts $group
}
set out [open $::env(CLOCK_PAIRS_OUT).groups w]
dict for {group count} $counts {
  puts $out "$group $count"
}
close $out
puts "clock_pairs: $paths paths under $::env(CLOCK_PAIRS_SLACK) ps, [dict size $counts] leaf groups"

# Setup and hold repair on the detailed routes by threshold-voltage swap
# (make route-vt)
#
# An ASAP7 cell and its other flavours (R, L, SL, from slow to fast) have the
# same outline and pins, so a swap changes no wire and the route stays as it
# is. The route is timed on parasitics extracted from its own wires
# (route_extract.tcl, run just before in a session of its own), which a swap
# leaves valid. Setup comes first: each endpoint under the setup target
# (ROUTE_SETUP_MARGIN, 0 ps) has the logic cells of its worst path swapped
# one flavour faster, all at once and then, if that does not stand, one at
# a time. Hold follows in the same way with slower flavours, for endpoints
# under the hold margin (HOLD_SLACK_MARGIN). A swap stands only if its
# endpoint gains and neither check's worst slack falls below its floor.
# Registers, clock-tree cells, clock gates, spares and cells marked
# dont-touch keep their flavour.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] route_save.tcl]
# the base's detailed route, or the stage that ROUTE_STAGE names
set stage [route_stage]
route_load_unconstrained $stage
set block [ord::get_db_block]
set db [ord::get_db]
if {![design_is_routed]} {
  error "route-vt: $stage.odb has unrouted nets"
}
set spef $::env(RESULTS_DIR)/$stage.spef
if {![file exists $spef]} {
  error "route-vt: no $spef"
}
# the committed SDC on the extraction, as the sign-off reads it
route_constraints $spef

set setup_margin [expr {[env_var_exists_and_non_empty ROUTE_SETUP_MARGIN] ? $::env(ROUTE_SETUP_MARGIN) : 0}]
set hold_margin [expr {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set max_passes 20
# Each trial is timed incrementally on the whole block; the stage stops
# between endpoints when its time is up and keeps what it has.
set minutes [expr {[env_var_exists_and_non_empty ROUTE_VT_MINUTES] ? $::env(ROUTE_VT_MINUTES) : 60}]
set deadline [expr {[clock seconds] + 60 * $minutes}]
set timed_out 0

# the next flavour of a master in the direction given (faster for setup,
# slower for hold), or "" if there is none or the cell keeps its flavour
set next_flavour [dict create \
  faster [dict create R L L SL] \
  slower [dict create SL L L R]]
proc next_master {inst direction} {
  global db next_flavour
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
    return ""
  }
  set order [dict get $next_flavour $direction]
  if {![dict exists $order $flavour] || [$master isSequential] || [$inst isDoNotTouch] ||
      [regexp {^(ICG|TIE|DFF|SDF|DHL|DLL)} $base] || [string match spare_* [$inst getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set next [$db findMaster "${base}_ASAP7_75t_[dict get $order $flavour]"]
  if {$next eq "NULL" || [$next getWidth] != [$master getWidth] || [$next getHeight] != [$master getHeight]} {
    return ""
  }
  return $next
}

# logic cells on the worst path to an endpoint, from the endpoint back
proc path_cells {path_end} {
  set cells {}
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [sta::Pin_instance $pin]]
    if {$inst ne "NULL" && $inst ni $cells} {
      lappend cells $inst
    }
  }
  return $cells
}

proc endpoint_slack {pin check} {
  return [get_property $pin [expr {$check eq "setup" ? "slack_max" : "slack_min"}]]
}

# swap the cells given one flavour on; returns the swaps as inst and old
# master pairs
proc swap_cells {cells direction} {
  set swaps {}
  foreach inst $cells {
    set next [next_master $inst $direction]
    if {$next ne ""} {
      lappend swaps [list $inst [$inst getMaster]]
      $inst swapMaster $next
    }
  }
  return $swaps
}
proc undo_swaps {swaps} {
  foreach swap [lreverse $swaps] {
    lassign $swap inst master
    $inst swapMaster $master
  }
}

# A change stands if its endpoint gained and neither check's worst slack
# fell below its floor: for the check repaired, the worst slack before the
# change where that is negative; for the other, the lower of its margin and
# its worst slack when the stage started.
proc swap_stands {check pin before_slack floors} {
  if {[endpoint_slack $pin $check] <= $before_slack + 0.1} {
    return 0
  }
  lassign $floors setup_floor hold_floor
  return [expr {[sta::worst_slack -max] >= $setup_floor - 0.01 && [sta::worst_slack -min] >= $hold_floor - 0.01}]
}

# One check's repair: each endpoint under its target has the cells of its
# worst path swapped all at once, and if that does not stand, one at a
# time, in passes until a pass keeps nothing. Returns the swaps kept.
proc repair_check {check target start_floors} {
  global max_passes deadline timed_out
  set direction [expr {$check eq "setup" ? "faster" : "slower"}]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set kept 0
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $target]
    if {![llength $ends]} {
      break
    }
    # Path objects do not outlive the next timing update, so the endpoints
    # and their paths' cells are taken first.
    set targets {}
    foreach path_end $ends {
      lappend targets [list [$path_end pin] [path_cells $path_end]]
    }
    set gained 0
    foreach item $targets {
      if {[clock seconds] > $deadline} {
        set timed_out 1
        break
      }
      lassign $item pin cells
      set slack [endpoint_slack $pin $check]
      if {$slack >= $target} {
        continue
      }
      set floors [floors $check $start_floors]
      set swaps [swap_cells $cells $direction]
      if {![llength $swaps]} {
        continue
      }
      # Where the endpoint gains too little, another path to it that the
      # swaps did not touch binds; its cells are swapped too, for up to
      # four paths (run 029: the last two endpoints gained 0.02 ps from
      # their worst path's cells, which alone would have gained 9 ps).
      for {set more 0} {$more < 4 && [endpoint_slack $pin $check] <= $slack + 0.1} {incr more} {
        set next [find_timing_paths -to $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {![llength $next]} {
          break
        }
        set added [swap_cells [path_cells [lindex $next 0]] $direction]
        if {![llength $added]} {
          break
        }
        lappend swaps {*}$added
      }
      if {[swap_stands $check $pin $slack $floors]} {
        incr gained [llength $swaps]
        continue
      }
      undo_swaps $swaps
      foreach inst $cells {
        set swaps [swap_cells [list $inst] $direction]
        if {![llength $swaps]} {
          continue
        }
        if {[swap_stands $check $pin $slack $floors]} {
          incr gained
          set slack [endpoint_slack $pin $check]
          if {$slack >= $target} {
            break
          }
          set floors [floors $check $start_floors]
        } else {
          undo_swaps $swaps
        }
      }
    }
    incr kept $gained
    puts [format "route-vt: %s pass %d, %d endpoints under %.1f ps, %d swaps kept, worst setup %.2f ps, worst hold %.2f ps" \
      $check $pass [llength $targets] $target $gained [sta::worst_slack -max] [sta::worst_slack -min]]
    if {!$gained || $timed_out} {
      break
    }
  }
  return $kept
}

# the floors for a change to the check given: the repaired check's worst
# slack now if negative (else 0), and the other's floor from the start
proc floors {check start_floors} {
  lassign $start_floors setup_start hold_start
  if {$check eq "setup"} {
    return [list [expr {min([sta::worst_slack -max], 0)}] $hold_start]
  }
  return [list $setup_start [expr {min([sta::worst_slack -min], 0)}]]
}

set setup_start [sta::worst_slack -max]
set hold_start [sta::worst_slack -min]
set start_floors [list [expr {min($setup_start, $setup_margin)}] [expr {min($hold_start, $hold_margin)}]]
puts [format "route-vt: before, worst setup %.2f ps, worst hold %.2f ps; targets %.1f and %.1f ps" \
  $setup_start $hold_start $setup_margin $hold_margin]
report_tns
report_tns -min

# setup first, then hold, whose slower cells must leave setup where setup
# ended or at its target
# ROUTE_VT_CHECKS can leave one out (setup, hold or both, the default).
set checks [expr {[env_var_exists_and_non_empty ROUTE_VT_CHECKS] ? $::env(ROUTE_VT_CHECKS) : "setup hold"}]
foreach check $checks {
  if {$check ni {setup hold}} {
    error "route-vt: ROUTE_VT_CHECKS takes setup and hold, not '$check'"
  }
}
set kept 0
if {"setup" in $checks} {
  incr kept [repair_check setup $setup_margin $start_floors]
}
set start_floors [list [expr {min([sta::worst_slack -max], $setup_margin)}] [lindex $start_floors 1]]
if {"hold" in $checks && !$timed_out} {
  incr kept [repair_check hold $hold_margin $start_floors]
}
if {$timed_out} {
  utl::warn FLW 3 "route-vt: stopped after $minutes minutes (ROUTE_VT_MINUTES) with endpoints left to try"
}

puts "route-vt: $kept swaps kept"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
# The wires are those that the router left, so its count stands. The route
# before the first swap stays as it was.
set first $::env(RESULTS_DIR)/$stage.pre_vt.odb
route_write $::env(RESULTS_DIR)/$stage.odb \
  [expr {[file exists $first] ? "$::env(RESULTS_DIR)/$stage.previous.odb" : $first}]

# Setup repair on the detailed routes by threshold-voltage swap (make
# route-vt)
#
# An ASAP7 cell and its faster flavours (R, then L, then SL) have the same
# outline and pins, so a swap changes no wire and the route stays as it is.
# The route is timed on parasitics extracted from its own wires
# (route_extract.tcl, run just before in a session of its own), which a swap
# leaves valid. Each failing endpoint's worst path has its logic cells
# swapped one flavour faster, all at once and then, if that breaks a limit,
# one at a time. A swap is kept only if the endpoint gains, the worst setup
# slack of the block gets no worse, and the worst hold slack stays at or
# above the hold margin (or where it was, if below). Registers, clock-tree
# cells, clock gates, spares and cells marked dont-touch keep their
# flavour.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] route_save.tcl]
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set db [ord::get_db]
if {![design_is_routed]} {
  error "route-vt: 5_2_route.odb has unrouted nets"
}
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_2_route.spef
if {![file exists $spef]} {
  error "route-vt: no $spef"
}
route_read_spef $spef

set setup_margin [expr {[env_var_exists_and_non_empty ROUTE_SETUP_MARGIN] ? $::env(ROUTE_SETUP_MARGIN) : 0}]
set hold_margin [expr {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set max_passes 20
# Each trial is timed incrementally on the whole block; the stage stops
# between endpoints when its time is up and keeps what it has.
set minutes [expr {[env_var_exists_and_non_empty ROUTE_VT_MINUTES] ? $::env(ROUTE_VT_MINUTES) : 60}]
set deadline [expr {[clock seconds] + 60 * $minutes}]
set timed_out 0

# the next faster flavour of a master, or "" if there is none or the cell
# keeps its flavour
set faster [dict create R L L SL]
proc faster_master {inst} {
  global db faster
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} {
    return ""
  }
  if {![dict exists $faster $flavour] || [$master isSequential] || [$inst isDoNotTouch] ||
      [regexp {^(ICG|TIE|DFF|SDF|DHL|DLL)} $base] || [string match spare_* [$inst getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set next [$db findMaster "${base}_ASAP7_75t_[dict get $faster $flavour]"]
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

proc endpoint_slack {pin} {
  return [get_property $pin slack_max]
}

# swap the cells given one flavour faster; returns the swaps as inst and
# old master pairs
proc swap_faster {cells} {
  set swaps {}
  foreach inst $cells {
    set next [faster_master $inst]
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

# a change stands if the endpoint gained, the worst setup slack held and the
# worst hold slack stayed at or above its floor
proc swap_stands {pin before_slack before_wns hold_floor} {
  set after [endpoint_slack $pin]
  if {$after <= $before_slack + 0.1} {
    return 0
  }
  set wns [sta::worst_slack -max]
  if {$wns < $before_wns - 0.01 && $wns < 0} {
    return 0
  }
  return [expr {[sta::worst_slack -min] >= $hold_floor - 0.01}]
}

set hold_start [sta::worst_slack -min]
set hold_floor [expr {min($hold_start, $hold_margin)}]
puts [format "route-vt: before, worst setup %.2f ps, worst hold %.2f ps, hold floor %.2f ps, setup target %.2f ps" \
  [sta::worst_slack -max] $hold_start $hold_floor $setup_margin]
report_tns

set kept 0
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$setup_margin * 1e-12}]]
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
  foreach target $targets {
    if {[clock seconds] > $deadline} {
      set timed_out 1
      break
    }
    lassign $target pin cells
    set slack [endpoint_slack $pin]
    if {$slack >= $setup_margin} {
      continue
    }
    set wns [sta::worst_slack -max]
    # all at once
    set swaps [swap_faster $cells]
    if {![llength $swaps]} {
      continue
    }
    if {[swap_stands $pin $slack $wns $hold_floor]} {
      incr gained [llength $swaps]
      continue
    }
    undo_swaps $swaps
    # one at a time
    foreach inst $cells {
      set swaps [swap_faster [list $inst]]
      if {![llength $swaps]} {
        continue
      }
      if {[swap_stands $pin $slack $wns $hold_floor]} {
        incr gained
        set slack [endpoint_slack $pin]
        set wns [sta::worst_slack -max]
        if {$slack >= $setup_margin} {
          break
        }
      } else {
        undo_swaps $swaps
      }
    }
  }
  incr kept $gained
  puts [format "route-vt: pass %d, %d endpoints under the target, %d swaps kept, worst setup %.2f ps, worst hold %.2f ps" \
    $pass [llength $targets] $gained [sta::worst_slack -max] [sta::worst_slack -min]]
  if {!$gained || $timed_out} {
    break
  }
}
if {$timed_out} {
  utl::warn FLW 3 "route-vt: stopped after $minutes minutes (ROUTE_VT_MINUTES) with endpoints left to try"
}

puts "route-vt: $kept swaps kept"
report_worst_slack -max
report_worst_slack -min
report_tns
# The wires are those that the router left, so its count stands. The route
# before the first swap stays as it was.
set first $::env(RESULTS_DIR)/5_2_route.pre_vt.odb
route_write $::env(RESULTS_DIR)/5_2_route.odb \
  [expr {[file exists $first] ? "$::env(RESULTS_DIR)/5_2_route.previous.odb" : $first}]

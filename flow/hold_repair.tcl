source [file join [file dirname [info script]] clock_balance.tcl]

# endpoints within the hold margin, and their worst and total slack
proc hold_state {margin} {
  set count 0
  set total 0.0
  set worst ""
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_min]
    if {$slack < $margin} {
      incr count
      set total [expr {$total + $slack - $margin}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return [list $count $worst $total]
}

# Hold repair may add as many cells as every endpoint within its margin
# would need to cover the worst miss and the margin, at the fast-corner
# delay of a delay cell each. Reaching that bound would point at the tree,
# not at the repair, so the run goes on and the misses are left to be seen.
# The repair runs in sweeps of one attempt for each endpoint within the
# margin, and stops when a sweep leaves the worst slack and the sum of the
# misses as they were: run 016 added a cell in each of about 600 attempts on
# one register that also missed setup, with no change to either figure.
proc repair_hold_bounded {block stage} {
  set hold_margin $::env(HOLD_SLACK_MARGIN)
  lassign [hold_state $hold_margin] hold_endpoints worst_hold total_hold
  if {!$hold_endpoints} {
    puts "$stage: no endpoint within $hold_margin ps of hold"
    return 0
  }
  set hold_cell_delay [balance_cell_delay $block min]
  if {$hold_cell_delay eq ""} {
    error "$stage: no delay cell in the tree to take the hold bound from"
  }
  set cells_before [llength [$block getInsts]]
  set per_endpoint [expr {int(ceil(($hold_margin - $worst_hold) / $hold_cell_delay))}]
  set bound_cells [expr {$hold_endpoints * $per_endpoint}]
  set hold_bound [expr {100.0 * $bound_cells / $cells_before}]
  puts [format "%s: %d endpoints within %s ps of hold, worst %.1f ps, %.1f ps a cell at the fast corner, bound %.2f%% of %d cells" \
    $stage $hold_endpoints $hold_margin $worst_hold $hold_cell_delay $hold_bound $cells_before]
  set sweep 0
  while {$hold_endpoints} {
    incr sweep
    set added [expr {[llength [$block getInsts]] - $cells_before}]
    set left [expr {100.0 * ($bound_cells - $added) / $cells_before}]
    if {$left <= 0} {
      utl::warn FLW 1 "$stage: hold repair reached its bound of $bound_cells cells"
      break
    }
    if {[catch {repair_timing_helper -hold -max_buffer_percent $left -max_iterations $hold_endpoints} message]} {
      utl::warn FLW 1 "$stage: hold repair reached its bound: $message"
      break
    }
    lassign [hold_state $hold_margin] count worst total
    if {!$count} {
      puts [format "%s: hold sweep %d, no endpoint left within the margin, %d cells" \
        $stage $sweep [expr {[llength [$block getInsts]] - $cells_before}]]
      break
    }
    puts [format "%s: hold sweep %d, %d endpoints within the margin, worst %.2f ps, sum of misses %.1f ps, %d cells so far" \
      $stage $sweep $count $worst $total [expr {[llength [$block getInsts]] - $cells_before}]]
    set stalled [expr {$count && $worst <= $worst_hold + 0.01 && $total <= $total_hold + 0.1}]
    set hold_endpoints $count
    set worst_hold $worst
    set total_hold $total
    if {$stalled} {
      utl::warn FLW 2 "$stage: a hold sweep changed neither the worst slack nor the sum of the misses; $count endpoints left"
      break
    }
  }
  return [expr {[llength [$block getInsts]] - $cells_before}]
}

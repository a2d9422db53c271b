# the tables that the procedures share are global, since the flow sources
# its hooks inside a procedure

proc balance_arrival {iterm {which max}} {
  set inst [$iterm getInst]
  set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_${which}_rise]
}

# median delay of the delay cells placed so far, late or early
proc balance_cell_delay {block which} {
  set delays {}
  foreach inst [$block getInsts] {
    if {[string match clkdelay_* [$inst getName]]} {
      lappend delays [expr {[balance_arrival [$inst findITerm Y] $which] - [balance_arrival [$inst findITerm A] $which]}]
    }
  }
  if {![llength $delays]} {
    return ""
  }
  return [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
}

# clock tree below the clk port: for each net, the nets that its buffers and
# gates drive, and the clock pins of registers and macros on it
proc balance_tree {block} {
  global balance_children balance_sinks balance_driver
  set balance_children [dict create]
  set balance_sinks [dict create]
  set balance_driver [dict create]
  set root [[$block findBTerm clk] getNet]
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    dict set balance_children $net {}
    dict set balance_sinks $net {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock] || [[$inst getMaster] isSequential] && ![string match ICG* $master]} {
        dict lappend balance_sinks $net $iterm
        continue
      }
      if {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(INV|CKINV)} $master] && [[$inst findITerm Y] getNet] eq "NULL"} {
        # a dummy load of the tree builder
        continue
      } else {
        error "clock_balance: clock net [$net getName] reaches $master [$inst getName]"
      }
      if {$output eq "NULL"} {
        continue
      }
      dict lappend balance_children $net $output
      dict set balance_driver $output $iterm
      lappend pending $output
    }
  }
  return $root
}

# least and most slack to the target below each net, at the slow corner
# (max) and at the fast one (min)
proc balance_bounds {net} {
  global balance_children balance_sinks balance_slack balance_most
  set least {}
  set most {}
  foreach iterm [dict get $balance_sinks $net] {
    set least [balance_merge $least [dict get $balance_slack $iterm] min]
    set most [balance_merge $most [dict get $balance_slack $iterm] max]
  }
  foreach child [dict get $balance_children $net] {
    lassign [balance_bounds $child] low high
    set least [balance_merge $least $low min]
    set most [balance_merge $most $high max]
  }
  dict set balance_slack $net $least
  dict set balance_most $net $most
  return [list $least $most]
}

proc balance_merge {pair other function} {
  if {![llength $pair]} {
    return $other
  }
  if {![llength $other]} {
    return $pair
  }
  return [list [tcl::mathfunc::$function [lindex $pair 0] [lindex $other 0]] \
    [tcl::mathfunc::$function [lindex $pair 1] [lindex $other 1]]]
}

# delay cells in front of the input that drives a net
proc balance_delay {block input count master} {
  set inst [$input getInst]
  set feed [$input getNet]
  lassign [$inst getLocation] x y
  set stem "clkdelay_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  for {set i 0} {$i < $count} {incr i} {
    set index 0
    while {[$block findInst "${stem}_$index"] ne "NULL"} {
      incr index
    }
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${stem}_$index"]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $feed
    set feed [odb::dbNet_create $block "${stem}_${index}_out"]
    $feed setSigType CLOCK
    [$delay findITerm Y] connect $feed
  }
  $input disconnect
  $input connect $feed
}

# the delay cell right in front of an input, if there is one
proc balance_undelay {input} {
  set feed [$input getNet]
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [string match clkdelay_* [[$iterm getInst] getName]]} {
      set delay [$iterm getInst]
      set loads 0
      foreach load [$feed getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$loads != 1} {
        return 0
      }
      set before [[$delay findITerm A] getNet]
      $input disconnect
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $feed
      $input connect $before
      return 1
    }
  }
  return 0
}

# Delay goes in at the highest net whose whole subtree is early by a cell or
# more at both corners, and comes out again where a whole subtree is late by
# more than half a cell at either.
proc balance_walk {block net inserted steps master} {
  global balance_children balance_sinks balance_driver balance_slack balance_most
  set least [dict get $balance_slack $net]
  if {![llength $least]} {
    return 0
  }
  set changed 0
  set count ""
  set late 0
  foreach low $least high [dict get $balance_most $net] done $inserted step $steps {
    set fit [expr {int(floor(($low - $done) / $step))}]
    if {$count eq "" || $fit < $count} {
      set count $fit
    }
    if {$high - $done < -0.5 * $step} {
      set late 1
    }
  }
  if {[dict exists $balance_driver $net]} {
    set input [dict get $balance_driver $net]
    if {$count > 0} {
      balance_delay $block $input $count $master
      set inserted [lmap done $inserted step $steps {expr {$done + $count * $step}}]
      incr changed $count
    } elseif {$late && [balance_undelay $input]} {
      set inserted [lmap done $inserted step $steps {expr {$done - $step}}]
      incr changed
    }
  }

  # a register or macro on a net that also drives buffers takes its own
  # delay cells, since no buffer of its own stands above it
  set sinks [expr {[llength [dict get $balance_children $net]] ? [dict get $balance_sinks $net] : {}}]
  foreach iterm $sinks {
    set fit ""
    foreach slack [dict get $balance_slack $iterm] done $inserted step $steps {
      set cells [expr {int(floor(($slack - $done) / $step))}]
      if {$fit eq "" || $cells < $fit} {
        set fit $cells
      }
    }
    if {$fit > 0} {
      balance_delay $block $iterm $fit $master
      incr changed $fit
    }
  }

  foreach child [dict get $balance_children $net] {
    incr changed [balance_walk $block $child $inserted $steps $master]
  }
  return $changed
}

# The tree builder starts each region tree with a root buffer beside its
# tap, so a tap that drives only that buffer is taken out.
proc balance_trim_taps {block} {
  set trimmed 0
  foreach inst [$block getInsts] {
    if {![string match clktap_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set load [lindex $loads 0]
    $load disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $load connect $input
    incr trimmed
  }
  return $trimmed
}

# rounds of measure and pad
# Registers are brought to the latest leaf net's mean arrival, macros to that
# less their lead, at both corners. A macro's hold time is the same at every
# corner while clock delays shrink at the fast one, so the lead binds there.
# leads maps a register's instance name to its lead on the target in ps at
# the slow corner (a lag where negative), as clock_skew.tcl gives them.
# Each round starts with the refresh command, which gives the parasitics that
# the round measures: placement estimates after the tree, global routes at
# global route.
proc balance_clock {block macro_lead leads steps master rounds {refresh {estimate_parasitics -placement}}} {
  global balance_children balance_sinks balance_slack balance_most
  set targets ""
  for {set round 0} {$round < $rounds} {incr round} {
    {*}$refresh
    set root [balance_tree $block]
    set latest {}
    set arrivals [dict create]
    dict for {net pins} $balance_sinks {
      set registers 0
      set sums {0.0 0.0}
      foreach iterm $pins {
        set pair [list [balance_arrival $iterm max] [balance_arrival $iterm min]]
        dict set arrivals $iterm $pair
        if {![[$iterm getInst] isBlock]} {
          set sums [lmap sum $sums arrival $pair {expr {$sum + $arrival}}]
          incr registers
        }
      }
      if {$registers} {
        set latest [balance_merge $latest [lmap sum $sums {expr {$sum / $registers}}] max]
      }
    }
    if {$targets eq ""} {
      set targets $latest
    }

    # the steps are the median delays of the cells placed so far
    set measured [list [balance_cell_delay $block max] [balance_cell_delay $block min]]
    if {[lindex $measured 0] ne ""} {
      set steps $measured
    }

    set balance_slack [dict create]
    dict for {iterm pair} $arrivals {
      set lead 0
      if {[[$iterm getInst] isBlock]} {
        set lead $macro_lead
      }
      set leads_pair [list $lead $lead]
      set name [[$iterm getInst] getName]
      if {[dict exists $leads $name]} {
        # a register's own lead is given at the slow corner and scaled to
        # the fast one by the ratio of the targets
        set value [dict get $leads $name]
        set leads_pair [list $value [expr {$value * [lindex $targets 1] / [lindex $targets 0]}]]
      }
      dict set balance_slack $iterm [lmap target $targets arrival $pair lead $leads_pair {expr {$target - $lead - $arrival}}]
    }
    set balance_most [dict create]
    lassign [balance_bounds $root] least most
    set changed [balance_walk $block $root {0 0} $steps $master]
    puts [format "clock_balance: round %d, targets %.1f and %.1f ps, latest leaf %.1f and %.1f ps, slack to target %.1f to %.1f and %.1f to %.1f ps, steps %.1f and %.1f ps, %d delay cells in or out" \
      $round {*}$targets {*}$latest [lindex $least 0] [lindex $most 0] [lindex $least 1] [lindex $most 1] {*}$steps $changed]
    if {!$changed} {
      break
    }
  }
}

# Setup by useful skew at the capturing register (route-eco's skew repair)
#
# A register whose data input is under the setup margin (ROUTE_SETUP_MARGIN
# ps) gets a delay cell (ROUTE_SKEW_CELL, the tree's own BUFx2_ASAP7_75t_L)
# in front of its clock pin, alone on a new leaf net, where the cell's delay
# can be spent on its other sides: every data input of the register (D, SI,
# SE) must have more hold slack than the cell's fast-corner delay, and the
# paths that it launches more setup slack than the cell's slow-corner delay
# and the margin. The delays are the median of the tree's delay cells
# (clkdelay_*), early at the fast corner and late at the slow one. The hold
# repair that follows restores the hold margin on the register's inputs.
#
# On run 031's second-pass route the last setup misses were two registers
# of the intake's result queue, each captured 97 ps before its launching
# bank register is clocked, on paths whose every logic cell is already
# SLVT; their inputs had at least 14.9 ps of hold and their outputs 229 ps
# of setup at the sign-off. Splitting the long wires of the path and the
# resizer's setup repair both came out slower once routed round the held
# wires (run 032).

proc skew_capture_flops {block margin} {
  set cell [expr {[env_var_exists_and_non_empty ROUTE_SKEW_CELL] ? $::env(ROUTE_SKEW_CELL) : "BUFx2_ASAP7_75t_L"}]
  if {[get_lib_cells */$cell] eq ""} {
    error "skew: no cell $cell"
  }
  set fast [balance_cell_delay $block min]
  set slow [balance_cell_delay $block max]
  if {$fast eq "" || $slow eq ""} {
    error "skew: no delay cell in the tree to take the delays from"
  }
  puts [format "skew: delay cell %s, %.1f ps at the fast corner, %.1f ps at the slow one" $cell $fast $slow]
  # the registers, read whole before any change
  set found {}
  foreach end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set name [get_full_name $inst]
    if {[lsearch -exact -index 0 $found $name] >= 0} {
      continue
    }
    lappend found [list $name [get_full_name $pin] [get_property $end slack]]
  }
  set skewed 0
  foreach entry $found {
    lassign $entry name end_name slack
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} {
      puts "skew: $name left as it is (no CLK pin)"
      continue
    }
    # hold on every data input, setup of what it launches
    set hold ""
    foreach input [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
      if {[get_full_name $input] eq "$name/CLK"} {
        continue
      }
      set input_hold [get_property $input slack_min]
      if {$input_hold ne "INF" && ($hold eq "" || $input_hold < $hold)} {
        set hold $input_hold
      }
    }
    set launched [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]
    set launch [expr {[llength $launched] ? [get_property [lindex $launched 0] slack] : "INF"}]
    if {$hold eq "" || $hold <= $fast || ($launch ne "INF" && $launch <= $slow + $margin)} {
      puts [format "skew: %s left as it is: setup %.2f ps, hold on its inputs %s ps, setup from it %s ps" $name $slack $hold $launch]
      continue
    }
    incr skewed
    set clock_net [get_nets -of_objects $clock_pin]
    insert_buffer -buffer_cell $cell -net $clock_net -load_pins [list $clock_pin] \
      -buffer_name clkskew${skewed}x -net_name clkskew${skewed}x_net
    set made [get_cells -quiet clkskew${skewed}x*]
    if {[llength $made] != 1} {
      error "skew: insert_buffer made [llength $made] cells named clkskew${skewed}x*"
    }
    puts [format "skew: %s (%.2f ps at %s; hold on its inputs %.2f ps, setup from it %s ps) clocked through %s from %s; setup now %.2f ps" \
      $name $slack $end_name $hold $launch [get_full_name [lindex $made 0]] [get_full_name $clock_net] \
      [get_property [get_pins $end_name] slack_max]]
  }
  return $skewed
}

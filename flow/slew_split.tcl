# Slew repair by splitting a net's far loads (route-eco's split repair)
#
# On run 031's closed route the same 22 load pins on four nets were over
# the 320 ps slew limit after each closing pass, in the flow's extraction
# and in the sign-off's, while each pass's repair_design reported the
# violations found and buffers inserted. The misses come from the wire
# between a driver and its far loads: one BUFx10 driving 31 loads spread
# over 70 um had 71 ps at its input and up to 361 ps at its far loads at
# the slow corner in the sign-off.
#
# Each net with a load pin over the limit on the extraction has the loads
# whose slew is over ROUTE_SPLIT_SHARE (percent, default 80) of the limit
# moved to a new buffer (ROUTE_SPLIT_BUFFER) placed midway between the
# driver and their centroid, so that the driver's wire to the buffer and
# the buffer's wire to those loads each carry about half of the old
# length. The new cell is legalized and routed by route-eco with the
# others.
#
# Setup is split the same way: on the worst path of each endpoint under
# ROUTE_SETUP_MARGIN ps, a net whose wire capacitance is at least
# ROUTE_SPLIT_WIRE fF (default 20) has the path's load, and every load
# within 10 um of it, moved to a new buffer (ROUTE_SPLIT_SETUP_BUFFER)
# midway. On run 031's second-pass route the worst path (-0.565 ps) ran
# through three such wires of 22 to 33 fF from bank 0 to the intake, and
# the cells at their ends took 77, 151 and 128 ps. The resizer's setup
# repair on the route is not used for this: it took that endpoint to
# +5.3 ps on placement parasitics by two resizes and two pin swaps, and the
# nets that it touched, routed again round the held wires, left it at
# -34.18 ps. A split by stage delay (over 100 ps from a cell's input to its
# load) took the cell after the longest wire, not the wire, and left
# -12.64 ps. This split (route-eco's wiresplit) left -15.04 ps: each new
# buffer took 40 to 51 ps, more than the shorter wires gave back on the
# rising path, so the touch-up does not run it (run 032).

# {pin limit slew} for each pin over the slew limit, from the timer's own
# report; a line that does not read stops the stage
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] ||
        [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      error "slew-split: unread line in the slew report: '$line'"
    }
    lappend found [list $pin $limit $slew]
  }
  return $found
}

# the worst slew at a pin, rise or fall, over the corners
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# the centre of a pin's instance in microns
proc pin_centre {block pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# moves loads (pins of one net) to a new buffer midway between the net's
# driver and their centroid; returns the cell's name, the place asked for
# and the place given, in microns
proc split_loads {block driver loads buffer name} {
  set xs 0.0
  set ys 0.0
  foreach load $loads {
    lassign [pin_centre $block $load] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  lassign [pin_centre $block $driver] dx dy
  set x [expr {($dx + $xs / [llength $loads]) / 2.0}]
  set y [expr {($dy + $ys / [llength $loads]) / 2.0}]
  insert_buffer -buffer_cell $buffer -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  # insert_buffer may add a number to the names given
  set made [get_cells -quiet ${name}*]
  if {[llength $made] != 1} {
    error "split: insert_buffer made [llength $made] cells named ${name}*"
  }
  set cell [get_full_name [lindex $made 0]]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$block findInst $cell] getLocation] px py
  return [list $cell $x $y [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
}

proc split_slew_nets {block} {
  set share [expr {[env_var_exists_and_non_empty ROUTE_SPLIT_SHARE] ? $::env(ROUTE_SPLIT_SHARE) : 80}]
  set buffer [expr {[env_var_exists_and_non_empty ROUTE_SPLIT_BUFFER] ? $::env(ROUTE_SPLIT_BUFFER) : "BUFx6f_ASAP7_75t_L"}]
  if {[get_lib_cells */$buffer] eq ""} {
    error "slew-split: no cell $buffer"
  }
  # the nets with a load over the limit, and the limit at each
  set nets [dict create]
  foreach violation [slew_violations] {
    lassign $violation name limit slew
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} {
      error "slew-split: $name is over the slew limit and is no load pin"
    }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $limit
  }
  set split 0
  dict for {name limit} $nets {
    set net [get_nets $name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      error "slew-split: net $name has [llength $drivers] driver pins"
    }
    set driver [lindex $drivers 0]
    set far {}
    set worst 0
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set slew [pin_slew $load]
      if {$slew > $share / 100.0 * $limit} {
        lappend far $load
      }
      set worst [expr {max($worst, $slew)}]
    }
    if {![llength $far]} {
      error "slew-split: net $name has no load over $share% of $limit"
    }
    incr split
    lassign [split_loads $block $driver $far $buffer slewsplit${split}x] cell x y px py
    set after 0
    foreach load [concat [get_pins -of_objects [get_nets -of_objects [get_pins $cell/Y]] -filter "direction==input"] \
        [get_pins -of_objects $net -filter "direction==input"]] {
      set after [expr {max($after, [pin_slew $load])}]
    }
    puts [format "slew-split: %s (%s) worst %.1f ps against %s; %d loads to %s, asked at (%.2f, %.2f) um, placed at (%.2f, %.2f); worst now %.1f ps on placement parasitics" \
      $name [get_property [get_cells -of_objects $driver] ref_name] $worst $limit \
      [llength $far] $cell $x $y $px $py $after]
  }
  return $split
}

# the long wires on the worst path of each endpoint under the setup margin,
# split at the path's load. The paths are read whole before any change,
# since a change to the netlist leaves them stale.
proc split_setup_nets {block margin} {
  set wire_limit [expr {[env_var_exists_and_non_empty ROUTE_SPLIT_WIRE] ? $::env(ROUTE_SPLIT_WIRE) : 20}]
  set buffer [expr {[env_var_exists_and_non_empty ROUTE_SPLIT_SETUP_BUFFER] ? $::env(ROUTE_SPLIT_SETUP_BUFFER) : "BUFx4f_ASAP7_75t_SL"}]
  if {[get_lib_cells */$buffer] eq ""} {
    error "setup-split: no cell $buffer"
  }
  set scene [sta::cmd_scene]
  set found {}
  set seen [dict create]
  set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  puts "setup-split: [llength $ends] endpoints under $margin ps"
  foreach end $ends {
    set points [get_property $end points]
    set end_name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    for {set i 0} {$i + 1 < [llength $points]} {incr i} {
      set driver [get_property [lindex $points $i] pin]
      set load [get_property [lindex $points [expr {$i + 1}]] pin]
      if {[$driver is_top_level_port] || [$load is_top_level_port] ||
          [get_property $driver direction] ne "output" || [get_property $load direction] ne "input"} {
        continue
      }
      set net [get_nets -of_objects $driver]
      set name [get_full_name $net]
      set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
      if {$wire < $wire_limit || [dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      lappend found [list $name [get_full_name $driver] [get_full_name $load] $wire $end_name $slack]
    }
  }
  set split 0
  foreach entry $found {
    lassign $entry name driver_name load_name wire end_name slack
    set net [get_nets $name]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} {
      puts "setup-split: $name left as it is (not a signal net, or dont-touch)"
      continue
    }
    set driver [get_pins $driver_name]
    # the path's load and the loads beside it
    lassign [pin_centre $block [get_pins $load_name]] lx ly
    set loads {}
    set all [get_pins -of_objects $net -filter "direction==input"]
    foreach other $all {
      lassign [pin_centre $block $other] ox oy
      if {hypot($ox - $lx, $oy - $ly) <= 10.0} {
        lappend loads $other
      }
    }
    incr split
    lassign [split_loads $block $driver $loads $buffer setupsplit${split}x] cell x y px py
    puts [format "setup-split: %s (%s) wire %.1f fF on the path to %s (%.2f ps); %d of %d loads to %s at (%.2f, %.2f) um" \
      $name [get_property [get_cells -of_objects $driver] ref_name] $wire $end_name $slack \
      [llength $loads] [llength $all] $cell $px $py]
  }
  return $split
}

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
    set xs 0.0
    set ys 0.0
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set slew [pin_slew $load]
      if {$slew > $share / 100.0 * $limit} {
        lappend far $load
        lassign [pin_centre $block $load] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
      set worst [expr {max($worst, $slew)}]
    }
    if {![llength $far]} {
      error "slew-split: net $name has no load over $share% of $limit"
    }
    lassign [pin_centre $block $driver] dx dy
    set cx [expr {$xs / [llength $far]}]
    set cy [expr {$ys / [llength $far]}]
    set x [expr {($dx + $cx) / 2.0}]
    set y [expr {($dy + $cy) / 2.0}]
    incr split
    set cell slewsplit${split}x
    insert_buffer -buffer_cell $buffer -load_pins $far -location [list $x $y] \
      -buffer_name $cell -net_name ${cell}_net
    # insert_buffer may add a number to the names given
    set made [get_cells -quiet ${cell}*]
    if {[llength $made] != 1} {
      error "slew-split: insert_buffer on $name made [llength $made] cells named ${cell}*"
    }
    set cell [get_full_name [lindex $made 0]]
    set inst [$block findInst $cell]
    set dbu [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] px py
    set after 0
    foreach load [concat [get_pins -of_objects [get_nets -of_objects [get_pins $cell/Y]] -filter "direction==input"] \
        [get_pins -of_objects $net -filter "direction==input"]] {
      set after [expr {max($after, [pin_slew $load])}]
    }
    puts [format "slew-split: %s (%s) worst %.1f ps against %s; %d loads to %s, asked at (%.2f, %.2f) um, placed at (%.2f, %.2f); worst now %.1f ps on placement parasitics" \
      $name [get_property [get_cells -of_objects $driver] ref_name] $worst $limit \
      [llength $far] $cell $x $y [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] $after]
  }
  return $split
}

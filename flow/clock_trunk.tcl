# the flow sources its hooks inside a procedure, so what the procedures below
# share is kept in the global namespace
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# macro row
set banks [dict create]
set macro_top [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {bank\\?\[(\d+)\\?\].*macro\\?\[(\d+)\\?\]} [$inst getName] -> bank index]} {
    error "clock_trunk: no bank and index in [$inst getName]"
  }
  set box [$inst getBBox]
  dict set banks $bank $index [list [$box xMin] [$box xMax]]
  set macro_top [expr {max($macro_top, [$box yMax])}]
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  error "clock_trunk: macros of banks [dict keys $banks], wanted 0 to 3"
}

# regions
# Each bank has two pin channels, between macros 0 and 1 and between 2 and
# 3. The band above the row is split by bank, and the centre column and the
# band above it form the centre region.
set ::clock_channels {}
dict for {bank macros} [lsort -stride 2 -integer -index 0 $banks] {
  foreach {left right} {0 1 2 3} {
    lappend ::clock_channels [list "channel[llength $::clock_channels]" $bank \
      [lindex [dict get $macros $left] 1] [lindex [dict get $macros $right] 0]]
  }
}
set bank_left [dict create]
set bank_right [dict create]
dict for {bank macros} $banks {
  dict set bank_left $bank [lindex [dict get $macros 0] 0]
  dict set bank_right $bank [lindex [dict get $macros 3] 1]
}
set ::clock_macro_top $macro_top
set ::clock_centre_left [dict get $bank_right 1]
set ::clock_centre_right [dict get $bank_left 2]
set ::clock_bank_right $bank_right

proc clock_region {x y} {
  if {$y < $::clock_macro_top} {
    foreach channel $::clock_channels {
      lassign $channel name bank left right
      if {$x >= $left && $x <= $right} {
        return $name
      }
    }
  }
  if {$x >= $::clock_centre_left && $x <= $::clock_centre_right} {
    return centre
  }
  foreach bank {0 1} {
    if {$x < [dict get $::clock_bank_right $bank]} {
      return "band$bank"
    }
  }
  if {$x < [dict get $::clock_bank_right 2]} {
    return band2
  }
  return band3
}

proc clock_node_of {region} {
  if {$region eq "centre"} {
    return centre
  }
  if {[regexp {^band(\d)$} $region -> bank]} {
    return "bank$bank"
  }
  regexp {^channel(\d)$} $region -> channel
  return "bank[expr {$channel / 2}]"
}

proc clock_mean {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [clock_centre $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc clock_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# buffers of the trunk and taps
# They are placed where the tree wants them, and detailed placement
# legalizes them with the rest once the tree is built.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set centre_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set band_height [expr {[$core yMax] - $macro_top}]
set trunk_y [expr {$macro_top + 0.6 * $band_height}]
set node_y [expr {$macro_top + 0.25 * $band_height}]
set mouth_y [expr {$macro_top - 2 * $dbu}]

# sinks of clk by region
set free [dict create]
set gates [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [clock_centre $iterm] x y
  set region [clock_region $x $y]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    if {[regexp {^g_bank\\?\[(\d)\\?\]} [[$iterm getInst] getName] -> bank]} {
      dict lappend gates bank$bank $iterm
    } else {
      dict lappend gates [clock_node_of $region] $iterm
    }
  } else {
    dict lappend free $region $iterm
  }
}

# trunk: root at the pin, one buffer each for the west and east halves,
# then a node above each bank and one above the centre column
set root [clock_buffer clktrunk_root $root_buffer $centre_x $trunk_y $clock_net]
set halves [dict create]
set nodes [dict create]
foreach {half banks_of} {west {0 1} east {2 3}} {
  set x [expr {([dict get $bank_left [lindex $banks_of 0]] + [dict get $bank_right [lindex $banks_of 1]]) / 2}]
  dict set halves $half [clock_buffer clktrunk_$half $trunk_buffer $x $trunk_y $root]
  foreach bank $banks_of {
    set x [expr {([dict get $bank_left $bank] + [dict get $bank_right $bank]) / 2}]
    dict set nodes bank$bank [clock_buffer clktrunk_bank$bank $trunk_buffer $x $node_y [dict get $halves $half]]
  }
}
set centre_feed [clock_buffer clktrunk_centre_feed $trunk_buffer $centre_x $trunk_y $root]
dict set nodes centre [clock_buffer clktrunk_centre $trunk_buffer $centre_x $node_y $centre_feed]

# one tap for the free registers of each region, at the channel mouth or at
# the registers' centre
set leaf_nets {}
dict for {region pins} $free {
  if {[regexp {^channel(\d)$} $region -> channel]} {
    lassign [lindex $::clock_channels $channel] name bank left right
    set x [expr {($left + $right) / 2}]
    set y $mouth_y
  } else {
    lassign [clock_mean $pins] x y
  }
  set tap [clock_buffer clktap_$region $tap_buffer $x $y [dict get $nodes [clock_node_of $region]]]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $tap
  }
  lappend leaf_nets [$tap getName]
}

# gated nets
set ::clock_split_gates [dict create]
# A gate whose registers lie in more than one region gets a tap in each, so
# that every channel has trees of its own below the gate.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set by_region [dict create]
  set macro_gate 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getInst] isBlock]} {
      set macro_gate 1
      continue
    }
    lassign [clock_centre $iterm] x y
    dict lappend by_region [clock_region $x $y] $iterm
  }
  if {$macro_gate} {
    continue
  }
  set large [dict filter $by_region script {region pins} {expr {[llength $pins] >= $split_least}}]
  if {[dict size $large] < 2} {
    lappend leaf_nets [$gated getName]
    continue
  }

  # each large group's tap stands at its channel mouth or at its centre
  set stem [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set places [dict create]
  dict for {region pins} $large {
    if {[regexp {^channel(\d)$} $region -> channel]} {
      lassign [lindex $::clock_channels $channel] name bank left right
      dict set places $region [list [expr {($left + $right) / 2}] $mouth_y]
    } else {
      dict set places $region [clock_mean $pins]
    }
  }

  # registers outside the large groups join the group with the nearest tap
  dict for {region pins} $by_region {
    if {[dict exists $places $region]} {
      continue
    }
    foreach iterm $pins {
      lassign [clock_centre $iterm] x y
      set nearest ""
      dict for {group place} $places {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $group
          set nearest_distance $distance
        }
      }
      dict lappend large $nearest $iterm
    }
  }

  set tap_cells {}
  dict for {region pins} $large {
    lassign [dict get $places $region] x y
    set tap [clock_buffer clktap_${stem}_$region $tap_buffer $x $y $gated]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $tap
    }
    lappend leaf_nets [$tap getName]
    lappend tap_cells [[$tap getFirstOutput] getInst]
  }

  # The placer pulls the banks' gates towards the centre, where their
  # enables come from, up to 150 um from the channels that they clock. Each
  # split gate is moved to the middle of its taps, so that its net reaches
  # them on equal wires and the enables take the distance instead.
  set x 0
  set y 0
  foreach tap_cell $tap_cells {
    lassign [$tap_cell getLocation] tx ty
    set x [expr {$x + $tx}]
    set y [expr {$y + $ty}]
  }
  set y [expr {max($y / [llength $tap_cells], $macro_top + $dbu)}]
  $inst setLocation [expr {round($x / [llength $tap_cells])}] [expr {round($y)}]

  # An ICGx1 gave 400 to 700 ps of slew at the slow corner on a net to four
  # or five taps up to 150 um apart, so a split gate is given more drive.
  $inst swapMaster [$db findMaster $split_gate]
  dict set ::clock_split_gates [$inst getName] 1
}

# clock gates hang on their node, one level above the region trees
# Split gates hang on the node itself where split_on_node is set.
# Macro gates stand at their macros' pins and take the node's net directly.
# The other gates of a node are taken in groups of at most gate_group in
# order of height, each group behind a tap at its centre, because 48 gates of
# the victim buffer on one net gave 250 to 380 ps of slew at their clock pins
# at the slow corner.
dict for {node pins} $gates {
  set others {}
  foreach iterm $pins {
    $iterm disconnect
    if {[string match "*g_macro*" [[$iterm getInst] getName]] || [llength $pins] <= 4 ||
        $split_on_node && [dict exists $::clock_split_gates [[$iterm getInst] getName]]} {
      $iterm connect [dict get $nodes $node]
    } else {
      lappend others [list [lindex [clock_centre $iterm] 1] $iterm]
    }
  }
  set others [lsort -integer -index 0 $others]
  set groups [expr {([llength $others] + $gate_group - 1) / $gate_group}]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $others] / $groups}]
    set last [expr {($group + 1) * [llength $others] / $groups - 1}]
    set members [lmap pair [lrange $others $first $last] {lindex $pair 1}]
    lassign [clock_mean $members] x y
    set tap [clock_buffer clkgates_${node}_$group $gate_buffer $x $y [dict get $nodes $node]]
    foreach iterm $members {
      $iterm connect $tap
    }
  }
}

# pclk is built from its own pin at the west end
lappend leaf_nets [[[$block findBTerm pclk] getNet] getName]

puts [format "clock_trunk: %d region and gate nets for the tree builder" [llength $leaf_nets]]
dict for {region pins} $free {
  puts [format "clock_trunk: %-9s %5d free registers" $region [llength $pins]]
}
dict for {node pins} $gates {
  puts [format "clock_trunk: node %-7s %3d clock gates" $node [llength $pins]]
}
set ::clock_leaf_nets $leaf_nets

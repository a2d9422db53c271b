set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "ok    $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc load {path} {
  if {![file exists $path]} {
    puts "FAIL  no database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# flow settings, as printed by make print-NAME
set settings {}
set stream [open $::env(CHECK_SETTINGS)]
foreach line [split [read $stream] \n] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(\w+): (.*)$} $line -> name value]} {
    puts "FAIL  unparsed settings line: $line"
    exit 1
  }
  dict set settings $name [string trim $value]
}
close $stream
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name] || [dict get $settings $name] eq ""} {
    puts "FAIL  setting $name missing"
    exit 1
  }
}

set block [load $::env(CHECK_ODB)]
set start [load $::env(CHECK_FLOORPLAN_ODB)]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [um $block [$core xMin]]
set core_ly [um $block [$core yMin]]
set core_ux [um $block [$core xMax]]
set core_uy [um $block [$core yMax]]
set width [expr {$core_ux - $core_lx}]
set height [expr {$core_uy - $core_ly}]

# routing layers
verdict [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq "M7"}] \
  "signal routing on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], wanted M2 to M7"
set top_signal 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      set top_signal [expr {max($top_signal, [$layer getRoutingLevel])}]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_signal [expr {max($top_signal, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
verdict [expr {$top_signal <= 7}] "highest signal wire or pin on M$top_signal, at most M7"

# supply mesh on M8 and M9
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {M8 0 M9 0}
  set wrong 0
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M8" && [$box getDX] > [$box getDY]} {
          dict incr straps M8
        } elseif {$layer eq "M9" && [$box getDY] > [$box getDX]} {
          dict incr straps M9
        } elseif {$layer in {M8 M9}} {
          incr wrong
        }
      }
    }
  }
  verdict [expr {[dict get $straps M8] > 0 && [dict get $straps M9] > 0 && !$wrong}] \
    "$net_name mesh: [dict get $straps M8] horizontal M8 and [dict get $straps M9] vertical M9 straps, $wrong others"
}

# starting utilization and outline
set start_core [$start getCoreArea]
set start_area 0
foreach inst [$start getInsts] {
  set master [$inst getMaster]
  set start_area [expr {$start_area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100 * $start_area / ([$start_core dx] * double([$start_core dy]))}]
verdict [expr {abs($utilization - 52) <= 2}] [format "starting utilization %.1f%%, wanted 52 +- 2" $utilization]
set ratio [expr {$width / $height}]
verdict [expr {abs($ratio - 4) <= 0.02}] [format "core %.2f x %.2f um, aspect ratio %.3f, wanted 4" $width $height $ratio]

# macro row
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    regexp {bank\\?\[(\d+)} [$inst getName] -> bank
    regexp {macro\\?\[(\d+)} [$inst getName] -> index
    lappend macros [list [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] \
      [um $block [$box yMax]] [$inst getOrient] $bank $index [$inst getPlacementStatus] $inst]
  }
}
verdict [expr {[llength $macros] == 16}] "[llength $macros] macros, wanted 16"
set macros [lsort -real -index 0 $macros]
set expected {}
foreach bank {0 1 2 3} {
  foreach index {0 1 2 3} {
    lappend expected [list $bank $index [expr {$index % 2 ? "R0" : "MY"}]]
  }
}
set found [lmap macro $macros {list [lindex $macro 5] [lindex $macro 6] [lindex $macro 4]}]
verdict [expr {$found eq $expected}] "west to east by bank, index and orientation: $found"
set flush 1
set fixed 1
set on_grid 1
foreach macro $macros {
  lassign $macro lx ly ux uy orient bank index status inst
  if {abs($ly - $core_ly) > 0.0005} {
    set flush 0
  }
  if {$status ne "FIRM" && $status ne "LOCKED" && $status ne "COVER"} {
    set fixed 0
  }
  set m4 [$block findTrackGrid [[[$block getDataBase] getTech] findLayer M4]]
  lassign [$m4 getGridPatternY 0] origin count step
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $origin) % $step != 0} {
      set on_grid 0
    }
  }
}
verdict $flush "every macro flush with the south core edge"
verdict $fixed "every macro placed and fixed"
verdict $on_grid "macro pins on the M4 tracks"
set gaps {}
for {set i 1} {$i < 16} {incr i} {
  lappend gaps [format %.3f [expr {[lindex $macros $i 0] - [lindex $macros [expr {$i - 1}] 2]}]]
}
set channels [lmap i {0 2 4 6 9 11 13 15} {lindex $gaps [expr {$i < 8 ? $i : $i - 1}]}]
set backs [lmap i {1 3 5 9 11 13} {lindex $gaps $i}]
set centre [lindex $gaps 7]
set channel_ok [expr {[tcl::mathfunc::min {*}$channels] >= 17 && [tcl::mathfunc::max {*}$channels] <= 19}]
verdict $channel_ok "pin channels $channels um, wanted 18 +- 1"
verdict [expr {[tcl::mathfunc::max {*}$backs] < 0.001 && [tcl::mathfunc::min {*}$backs] > -0.001}] \
  "pairs back to back, gaps $backs um"
verdict [expr {$centre >= 50 && $centre <= 70}] "centre column $centre um, wanted about 60"
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set west_end [expr {[lindex $macros 0 0] - $core_lx}]
set east_end [expr {$core_ux - [lindex $macros end 2]}]
verdict [expr {$west_end >= $halo_x && $east_end >= $halo_x}] \
  [format "row ends %.2f and %.2f um inside the core, at least the %s um halo" $west_end $east_end $halo_x]

# keep-outs around the macros
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set lx [um $block [$box xMin]]
  set ly [um $block [$box yMin]]
  set ux [um $block [$box xMax]]
  set uy [um $block [$box yMax]]
  foreach macro $macros {
    if {$ux > [lindex $macro 0] - $halo_x && $lx < [lindex $macro 2] + $halo_x && \
        $uy > [lindex $macro 1] - $halo_y && $ly < [lindex $macro 3] + $halo_y} {
      incr intruders
      break
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells inside a macro keep-out of $halo_x x $halo_y um"

# pins by edge
set column_lx [lindex $macros 7 2]
set column_ux [lindex $macros 8 0]
set die_uy [um $block [$die yMax]]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set x [expr {([um $block [$box xMin]] + [um $block [$box xMax]]) / 2}]
  set y [expr {([um $block [$box yMin]] + [um $block [$box yMax]]) / 2}]
  if {[string match lk_* $name] || $name eq "clk"} {
    set ok [expr {$y > $die_uy - 0.5 && $x > $column_lx && $x < $column_ux}]
  } elseif {[string match snp_* $name]} {
    set ok [expr {$y < 0.5 && $x > $column_lx && $x < $column_ux}]
  } else {
    set ok [expr {$x < 0.5}]
  }
  if {!$ok} {
    lappend misplaced [format "%s at %.2f %.2f" $name $x $y]
  }
  if {$name eq "clk"} {
    set clk_offset [expr {$x - ($column_lx + $column_ux) / 2}]
  }
}
verdict [expr {![llength $misplaced]}] "pin sides: lookup north and snoop south over the centre column, the rest west; [llength $misplaced] misplaced [lrange $misplaced 0 4]"
verdict [expr {[info exists clk_offset] && abs($clk_offset) < 1}] \
  [format "clk %.2f um from the middle of the centre column" [expr {[info exists clk_offset] ? $clk_offset : 999}]]

# scan chains
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

source [file join [file dirname [info script]] scan forward.tcl]

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && ![string match *reset_sync.* [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
verdict [expr {![llength $plain_flops]}] "[llength $scan_flops] scan flops; flops without scan outside the reset synchronizers: [llength $plain_flops] [lrange $plain_flops 0 2]"

set visited [dict create]
set lengths {}
set chain_problems {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  set last ""
  set wanted [expr {$chain == 0 ? "pclk" : "clk"}]
  while {1} {
    if {$net eq "NULL"} {
      lappend chain_problems "chain $chain breaks after $count flops"
      break
    }
    set loads [forward $net]
    if {[llength $loads] != 1} {
      lappend chain_problems "chain $chain forks or ends after $count flops ([llength $loads] loads)"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        lappend chain_problems "chain $chain ends on [$load getName]"
      }
      break
    }
    if {[dict exists $visited [$load getName]]} {
      lappend chain_problems "chain $chain revisits [$load getName]"
      break
    }
    dict set visited [$load getName] $chain
    if {[clock_port $load] ne $wanted} {
      lappend chain_problems "chain $chain holds [$load getName] of [clock_port $load]"
    }
    incr count
    set last $load
    set net [[$load findITerm QN] getNet]
  }
  lappend lengths $count
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    lappend chain_problems "chain $chain ends on the synchronizer stage [$last getName]"
  }
}
set core_lengths [lrange $lengths 1 end]
verdict [expr {![llength $chain_problems]}] "chains 0 (pclk) and 1 to 7 (clk) from scan_in to scan_out: [lrange $chain_problems 0 3]"
verdict [expr {[dict size $visited] == [llength $scan_flops]}] "[dict size $visited] of [llength $scan_flops] scan flops on a chain"
verdict [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] \
  "chain lengths $lengths, chains 1 to 7 within one flop"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"

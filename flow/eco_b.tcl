source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_netlist.tcl]
source [file join [file dirname [info script]] route_save.tcl]

set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
set work $::env(OBJECTS_DIR)/eco_b
file mkdir $work $::env(REPORTS_DIR)
# A spare gate far from its loads costs more wire than a new cell beside
# them, so spare gates are taken only within ECO_SPARE_REACH um, none by
# default: on the closed route of run 031, with a reach of 25 um, the patch
# took nine spare gates, and its worst path ran from update_valid through a
# spare inverter of the arbiter's group and a spare AND of bank 0's group,
# -79.36 ps on global-route parasitics; with new cells beside their loads
# -53.35 ps. A new flop would load a clock leaf and lengthen a chain, so
# spare flops are taken from further away.
set spare_reach [expr {[env_var_exists_and_non_empty ECO_SPARE_REACH] ? $::env(ECO_SPARE_REACH) : 0}]
set flop_reach [expr {[env_var_exists_and_non_empty ECO_FLOP_REACH] ? $::env(ECO_FLOP_REACH) : 80}]

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# base as built
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
source $::env(SF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts "eco_b: base $::env(ECO_BASE), [expr {$routed ? "routed" : "not routed"}],\
 [expr {$::clock_tree_built ? "with" : "without"} ] a clock tree"

proc timing_summary {label} {
  puts "eco_b: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
}
estimate_parasitics -placement
timing_summary "base timing on placement parasitics"

# patch
eco_dump $block $work/base.txt
set new_db [odb::dbDatabase_create]
odb::read_db $new_db $::env(ECO_NEW)
eco_dump [[$new_db getChip] getBlock] $work/new.txt
odb::dbDatabase_destroy $new_db
exec python3 $flow_dir/eco_cones.py patch --base $work/base.txt --new $work/new.txt \
  --liberty {*}$::env(SLOW_LIB_FILES) --ignore {scan_out*} --out $work/patch.txt >@ stdout 2>@ stderr

if {$routed} {
  remove_fillers
  set before [block_state $block]
  # Asking whether the design has global routes loads them from the guides
  # that the database keeps; without that, a repair on a routed database
  # found no global route to a changed net's pins (RSZ-0074, make route-eco
  # on gcd).
  if {![grt::have_routes]} {
    error "eco_b: the routed base keeps no global route"
  }
  source $flow_dir/grt_pre.tcl
  global_route -start_incremental
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# function class of a master: NAND2x1_ASAP7_75t_L is NAND2
proc cell_class {master_name} {
  if {[regexp {^(DFFHQN|SDFH)} $master_name]} {
    return flop
  }
  regexp {^([A-Z]+[0-9]*[A-Z]*?)x} $master_name -> kind
  return $kind
}

# clock source of a clock net: the port, or the clock gate above it
proc clock_root {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return "gate:[$inst getName]"
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# read the patch
set patch_cells {}
set patch_regs {}
set connections {}
set pins {}
set endpoints {}
set file [open $work/patch.txt]
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell { dict set patch_cells [lindex $fields 1] [lindex $fields 2] }
    newreg { dict set patch_regs [lindex $fields 1] [lrange $fields 2 3] }
    conn { lappend connections [lrange $fields 1 3] }
    pin { lappend pins [lrange $fields 1 3] }
    endpoint { lappend endpoints [lrange $fields 1 3] }
    default { error "eco_b: unread patch line: $line" }
  }
}
close $file

# wanted places
# Each new cell and register goes to the mean of what it connects to: the
# drivers of its base inputs, and the loads that it takes over.
proc reference_point {block reference} {
  lassign [split $reference :] kind value
  if {$kind ne "db"} {
    return ""
  }
  set net [$block findNet $value]
  if {$net eq "NULL"} {
    error "eco_b: no net $value"
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [centre [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}

proc mean_point {list} {
  set sum_x 0
  set sum_y 0
  foreach point $list {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {$sum_x / [llength $list]}] [expr {$sum_y / [llength $list]}]]
}

set points [dict create]
set links [dict create]
proc add_point {name point} {
  upvar points points
  if {$point ne ""} {
    dict lappend points $name $point
  }
}
proc add_link {a b} {
  upvar links links
  dict lappend links $a $b
  dict lappend links $b $a
}
foreach connection $connections {
  lassign $connection cell pin reference
  if {[regexp {^(new|reg):([^/]+)/} $reference -> kind source]} {
    add_link $cell $source
  } else {
    add_point $cell [reference_point $block $reference]
  }
}
foreach endpoint [concat $endpoints $pins] {
  lassign $endpoint inst pin reference
  if {![regexp {^(new|reg):([^/]+)/} $reference -> kind source]} {
    continue
  }
  if {[dict exists $patch_regs $inst]} {
    add_link $inst $source
  } else {
    add_point $source [centre [$block findInst $inst]]
  }
}

# new cells and registers with no fixed neighbour take their linked ones'
set places [dict create]
foreach name [concat [dict keys $patch_cells] [dict keys $patch_regs]] {
  if {[dict exists $points $name]} {
    dict set places $name [mean_point [dict get $points $name]]
  }
}
foreach round {1 2 3 4 5 6} {
  foreach name [concat [dict keys $patch_cells] [dict keys $patch_regs]] {
    if {[dict exists $places $name] || ![dict exists $links $name]} {
      continue
    }
    set known {}
    foreach other [dict get $links $name] {
      if {[dict exists $places $other]} {
        lappend known [dict get $places $other]
      }
    }
    if {[llength $known]} {
      dict set places $name [mean_point $known]
    }
  }
}
proc place_of {name} {
  upvar places places
  if {![dict exists $places $name]} {
    error "eco_b: no place found for $name"
  }
  return [dict get $places $name]
}

# spares by class
set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
    dict lappend spares [cell_class [[$inst getMaster] getName]] $inst
  }
}
proc take_spare {class point reach} {
  upvar spares spares dbu dbu
  if {![dict exists $spares $class]} {
    return ""
  }
  set best ""
  set best_distance [expr {$reach * $dbu}]
  foreach inst [dict get $spares $class] {
    set d [distance [centre $inst] $point]
    if {$d <= $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best ne ""} {
    set left [lsearch -all -inline -not -exact [dict get $spares $class] $best]
    dict set spares $class $left
  }
  return $best
}

set touched [dict create]
proc touch {net} {
  upvar touched touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}
proc disconnect {iterm} {
  upvar touched touched
  touch [$iterm getNet]
  $iterm disconnect
}

# a spare keeps its name, its place and its supply; its tied inputs are freed
proc free_spare {inst} {
  upvar touched touched
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^spare_.*_tie(_net)?$} [$net getName]]} {
      $net setDoNotTouch 0
      disconnect $iterm
      $net setDoNotTouch 1
    }
  }
}

set built [dict create]
set added {}
set used_spares {}

# new registers
# A spare flop is already on a clock leaf and in a chain. A register
# clocked through a clock gate takes the leaf of the nearest flop under that
# gate. Without a spare in reach, a new scan flop goes in front of the
# nearest flop on the leaf in its chain.
proc nearest_leaf {block point root} {
  set best ""
  set best_distance ""
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set d [distance [centre $inst] $point]
    if {$best_distance ne "" && $d >= $best_distance} {
      continue
    }
    if {[clock_root [[$inst findITerm CLK] getNet]] eq $root} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco_b: no flop clocked from $root"
  }
  return $best
}

dict for {name settings} $patch_regs {
  lassign $settings master_name root
  set point [place_of $name]
  set spare [take_spare flop $point $flop_reach]
  if {$spare ne ""} {
    set flop $spare
    free_spare $flop
    lappend used_spares "[$flop getName] as $name"
    $flop rename $name
  } else {
    regexp {x(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    lappend added $name
  }
  set neighbour [nearest_leaf $block $point $root]
  set clock [[$flop findITerm CLK] getNet]
  if {$spare eq "" || [clock_root $clock] ne $root} {
    if {$clock ne "NULL"} {
      disconnect [$flop findITerm CLK]
    }
    [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    touch [[$neighbour findITerm CLK] getNet]
  }
  if {$spare eq ""} {
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
    set scan_net [[$neighbour findITerm SI] getNet]
    disconnect [$neighbour findITerm SI]
    [$flop findITerm SI] connect $scan_net
    set scan_out [odb::dbNet_create $block ${name}_scan]
    [$flop findITerm QN] connect $scan_out
    [$neighbour findITerm SI] connect $scan_out
    touch $scan_net
    touch $scan_out
    $flop setLocation {*}$point
    $flop setPlacementStatus PLACED
  }
  dict set built reg:$name/QN [[$flop findITerm QN] getNet]
}

# new cells, on spares of their class where one is in reach
dict for {cell master_name} $patch_cells {
  set point [place_of $cell]
  set spare [take_spare [cell_class $master_name] $point $spare_reach]
  if {$spare ne ""} {
    free_spare $spare
    lappend used_spares "[$spare getName] as $cell"
    dict set built cell:$cell $spare
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_b: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $cell]
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  dict set built cell:$cell $inst
  lappend added $cell
}

proc patch_inst {name} {
  upvar built built block block
  if {[dict exists $built cell:$name]} {
    return [dict get $built cell:$name]
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_b: no instance $name"
  }
  return $inst
}

# the net that a patch reference names
set tie_count 0
proc patch_net {reference near} {
  upvar built built block block db db spares spares touched touched tie_count tie_count added added
  lassign [split $reference :] kind value
  switch $kind {
    db {
      set net [$block findNet $value]
      if {$net eq "NULL"} {
        error "eco_b: no net $value"
      }
      return $net
    }
    reg {
      return [dict get $built reg:$value]
    }
    new {
      lassign [split $value /] cell pin
      set iterm [[patch_inst $cell] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${cell}_$pin]
        $iterm connect $net
      }
      touch $net
      return $net
    }
    const {
      # a constant comes from a tie cell of its own beside the load
      set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set tie [odb::dbInst_create $block $master eco_b_tie_$tie_count]
      set net [odb::dbNet_create $block eco_b_tie_${tie_count}_net]
      incr tie_count
      [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
      $tie setLocation {*}$near
      $tie setPlacementStatus PLACED
      lappend added [$tie getName]
      return $net
    }
  }
  error "eco_b: unread reference $reference"
}

foreach connection $connections {
  lassign $connection cell pin reference
  set inst [patch_inst $cell]
  set net [patch_net $reference [centre $inst]]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    disconnect $iterm
  }
  $iterm connect $net
  touch $net
}

set patch_insts [dict create]
dict for {key inst} $built {
  if {[string match cell:* $key]} {
    dict set patch_insts [$inst getName] 1
  }
}

# load pins that change nets, then the endpoints
foreach endpoint [concat $pins $endpoints] {
  lassign $endpoint name pin reference
  set inst [patch_inst $name]
  set net [patch_net $reference [centre $inst]]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    disconnect $iterm
  }
  $iterm connect $net
  touch $net
}

# dead logic
# Cells left driving nothing stay where they are, as in a metal-only change,
# since the frozen placement counts a removed cell. They are listed.
set dead {}
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isSpecial]} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {!$loads && $driver ne "" && ![dict exists $patch_insts [$driver getName]]} {
    lappend dead [$driver getName]
  }
}

puts "eco_b: [llength $added] cells added, [llength $used_spares] spares used, [llength $dead] cells left driving nothing"
foreach line $used_spares {
  puts "eco_b: spare $line"
}
set summary [open $::env(REPORTS_DIR)/6_0_eco_cells.txt w]
foreach name $added {
  puts $summary "added $name"
}
foreach line $used_spares {
  puts $summary "spare $line"
}
foreach name $dead {
  puts $summary "dead $name"
}
close $summary

# legalize the given cells only
proc legalize {movable} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set movable [dict create]
foreach name $added {
  dict set movable $name 1
}
legalize $movable
check_placement -verbose

estimate_parasitics -placement
timing_summary "patched timing on placement parasitics"

# timing repair on the patch's nets
# Every other signal net is marked dont-touch for the repair, so buffers are
# added and cells sized only where the patch made new loads, and the marks
# are taken off again before the database is written. The placement is
# frozen, so a base cell that the repair gives a master of another width
# keeps its place, and is set back where it no longer fits there; a
# threshold-voltage swap keeps the width. Base cells cannot be marked
# dont-touch instead: a buffer is then refused in front of any of them
# (RSZ-3006). Hold is left to the swap on the patch route.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set added_names [dict create]
foreach name $added {
  dict set added_names $name 1
}
set marked {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend marked $net
  }
}
repair_design
# base cells of another width: kept where the wider cell still fits at its
# place, beside its row neighbours and inside its row, else set back
proc widened_cells {block masters_before added_names} {
  set db [ord::get_db]
  set widened {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict exists $added_names $name]} {
      continue
    }
    set old [$db findMaster [dict get $masters_before $name]]
    if {[$old getName] ne [[$inst getMaster] getName] && [$old getWidth] != [[$inst getMaster] getWidth]} {
      lappend widened [list $inst $old]
    }
  }
  return $widened
}
set row_cells [dict create]
set tall {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box getDY] > $row_height} {
    lappend tall $inst
  } else {
    dict lappend row_cells [$box yMin] $inst
  }
}
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc fits_in_place {inst row_cells row_spans tall} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set inside 0
  if {[dict exists $row_spans $y0]} {
    foreach span [dict get $row_spans $y0] {
      if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
        set inside 1
      }
    }
  }
  if {!$inside} {
    return 0
  }
  foreach other [concat [dict get $row_cells $y0] $tall] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
      return 0
    }
  }
  return 1
}
# The repair runs again after each set-back, with the cells set back held
# at their own width (dont-touch) so that it takes other moves on their
# paths: on the closed route of run 031 one repair reached +0.65 ps on
# placement parasitics and the ten cells set back then left -85.63 ps. A
# held cell takes no buffer in front of it in the later rounds (RSZ-3006).
set held_back {}
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -max_passes 20
  set widened [widened_cells $block $masters_before $added_names]
  set kept 0
  set reverted 0
  foreach entry $widened {
    lassign $entry inst old
    if {[fits_in_place $inst $row_cells $row_spans $tall]} {
      incr kept
    } else {
      $inst swapMaster $old
      $inst setDoNotTouch 1
      lappend held_back $inst
      incr reverted
    }
  }
  puts "eco_b: repair round $round: [llength $widened] base cells of another width, $kept kept in place, $reverted set back"
  if {!$reverted} {
    break
  }
}
foreach inst $held_back {
  $inst setDoNotTouch 0
}
foreach net $marked {
  $net setDoNotTouch 0
}
set widened [widened_cells $block $masters_before $added_names]

set repair_added {}
set repair_resized {}
set movable [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend repair_added $name
    dict set movable $name 1
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend repair_resized $name
    if {[dict exists $added_names $name]} {
      dict set movable $name 1
    }
  }
}
puts "eco_b: repair added [llength $repair_added] cells and resized [llength $repair_resized]"
set summary [open $::env(REPORTS_DIR)/6_0_eco_cells.txt a]
foreach name $repair_added {
  puts $summary "repair added $name"
}
foreach name $repair_resized {
  puts $summary "repair resized $name"
}
close $summary
lappend added {*}$repair_added
legalize $movable

# A widened base cell that fits beside its neighbours can still break the
# placer's other checks (blocked layers, for a flop under the grid's M3
# straps): those named in the placer's report are set back and the new
# cells legalized again.
package require json
set report $::env(REPORTS_DIR)/6_0_eco_placement.json
file delete $report
if {[catch {check_placement -verbose -report_file_name $report}]} {
  if {![file exists $report]} {
    error "eco_b: check_placement failed without its report"
  }
  set file [open $report]
  set failures [json::json2dict [read $file]]
  close $file
  set named [dict create]
  dict for {category content} [dict get $failures DPL category] {
    foreach violation [dict get $content violations] {
      foreach source [dict get $violation sources] {
        dict set named [dict get $source name] $category
      }
    }
  }
  set widened_names [dict create]
  foreach entry $widened {
    lassign $entry inst old
    dict set widened_names [$inst getName] $old
  }
  set set_back 0
  dict for {name category} $named {
    if {![dict exists $widened_names $name]} {
      error "eco_b: placement check $category on $name, which is not a widened base cell"
    }
    [$block findInst $name] swapMaster [dict get $widened_names $name]
    incr set_back
  }
  puts "eco_b: $set_back widened base cells set back after the placement check"
  legalize $movable
}
check_placement -verbose

# the patched netlist against the new synthesis, on other random words
eco_dump $block $work/patched.txt
exec python3 $flow_dir/eco_cones.py compare --seed 2 --base $work/patched.txt --new $work/new.txt \
  --liberty {*}$::env(SLOW_LIB_FILES) --ignore {scan_out*} >@ stdout 2>@ stderr

estimate_parasitics -placement
timing_summary "repaired timing on placement parasitics"
write_db $results/6_0_eco.odb

if {!$routed} {
  puts "eco_b: the base has no routing, so the patch stops at 6_0_eco.odb"
  exit
}

# the touched nets, the patch's and every net on a cell that was added,
# resized or moved or whose pins changed, lose their wires and are routed
# globally; the detailed route of the whole block from its guides follows
# in a session of its own (make route-redo-b), as in the base's closing
# step, since a route of these nets round held wires leaves violations
# against the held wires that its router does not check (base run 028:
# 1,122 at sign-off). Until then the database counts its unwired nets as
# violations, so that fill does not take it.
set touched [dict merge $touched [changed_nets $block $before]]
route_unwire $touched
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set open [route_store_unwired $block]
puts "eco_b: [dict size $touched] nets routed globally again, $open without wires left for make route-redo-b"

estimate_parasitics -global_routing
timing_summary "patched timing on global-route parasitics"
# a fill or closing route of an earlier patch is stale
file delete $results/6_1_fill.odb $results/6_1_fill.sdc $results/6_0_route.closed
write_db $results/6_0_route.odb
write_sdc -no_timestamp $results/6_0_route.sdc

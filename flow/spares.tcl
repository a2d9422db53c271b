set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]

# group contents, by master and count
set spare_gates {
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 2
  OR2x2_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 2
  OAI21x1_ASAP7_75t_L 2
  INVx1_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L 2
}
set spare_flops {SDFHx1_ASAP7_75t_L 2}
set tie_master TIELOx1_ASAP7_75t_L

# anchors: each bank's write decision and the intake's grant registers
proc anchor {block pattern} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} {
    error "spares: no instance matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

set groups {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend groups bank$bank [string map [list @ $bank] \
    {^g_bank\\?\[@\\?\]\.u_bank\.((write_next|macro_write|macro_enable)\$|(merged|data)_gate\.)}]
}
lappend groups arbiter {^u_intake\.(entry_granted|stage2_valid)}

# the groups stand in the band, eight rows (2.16 um) above the macro row
# and so clear of its halo
set macro_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
  }
}
set band_floor [expr {$macro_top + 8 * $site_height}]

set clock_net [[$block findBTerm clk] getNet]
set placed 0
foreach {group pattern} $groups {
  lassign [anchor $block $pattern] anchor_x anchor_y anchor_count
  set anchor_y [expr {max($anchor_y, $band_floor)}]

  # scan enable as the bank's own flops receive it
  set scan_enable ""
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
      set scan_enable [[$inst findITerm SE] getNet]
      break
    }
  }
  if {$scan_enable eq "" || $scan_enable eq "NULL"} {
    error "spares: no scan enable found near the $group anchor"
  }

  set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${group}_tie]
  # A net may not share its cell's name: in the Verilog netlist they share
  # one name space, and the sign-off's netlist reader stopped on run 021's
  # spare ties.
  set tie_net [odb::dbNet_create $block spare_${group}_tie_net]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]

  foreach {master_name count} [concat $spare_gates $spare_flops] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    regexp {^([A-Z]+[0-9]*)} $master_name -> kind
    set kind [string tolower $kind]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$i]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch [$mterm getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable }
          SI {}
          default { $iterm connect $tie_net }
        }
      }
      lappend members $inst
    }
  }

  # Supply pins first: global_connect passes over a dont_touch cell, and
  # run 021's sign-off found the spare gates' and ties' 170 supply pins on
  # no net.
  global_connect

  # The gates and the tie are kept from the resizer. A dont_touch flop
  # stops the tree builder (ODB-0370), so the flops are left free.
  foreach inst $members {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1

  # two rows at the anchor, legalized by detailed placement
  set x $anchor_x
  set row 0
  set width 0
  foreach inst $members {
    $inst setLocation $x [expr {$anchor_y + $row * $site_height}]
    $inst setPlacementStatus PLACED
    set row [expr {1 - $row}]
    if {!$row} {
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    set width [expr {$width + [[$inst getMaster] getWidth]}]
  }
  incr placed [llength $members]
  puts [format "spares: %s, %d cells (%.2f um of row) at %.2f %.2f, beside %d instances" $group \
    [llength $members] [expr {$width / double($dbu)}] [expr {$anchor_x / double($dbu)}] \
    [expr {$anchor_y / double($dbu)}] $anchor_count]
}
puts "spares: $placed cells in [expr {[llength $groups] / 2}] groups"

# the spare flops join the chains with the others
source [file join [file dirname [info script]] scan_stitch.tcl]

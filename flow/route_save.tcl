# Procedures shared by the detailed-route stages (route_continue.tcl,
# route_eco.tcl) and the stepping B ECO (eco_b.tcl).

# the stock detailed-route stage's own options
proc route_stock_arguments {} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  return $arguments
}

# The stock detailed route with the flow's options, then the count, the
# detailed route's POST hook and the antenna report, shared by make
# detail-route, route-continue and route-redo; fails on an unrouted net
proc route_stock {report antennas arguments} {
  log_cmd detailed_route \
    -output_drc $report \
    -drc_report_iter_step 5 \
    -verbose 1 \
    {*}$arguments {*}[route_stock_arguments]
  route_store_violations
  source_step_tcl POST DETAIL_ROUTE
  check_antennas -report_file $antennas
  if {![design_is_routed]} {
    error "Design has unrouted nets."
  }
}

# The count that the router ends with is kept in the database, and the later
# stages start only where it is zero.
proc route_store_violations {} {
  set violations [drt::detailed_route_num_drvs]
  set block [ord::get_db_block]
  set property [odb::dbIntProperty_find $block route_violations]
  if {$property eq "NULL"} {
    set property [odb::dbIntProperty_create $block route_violations $violations]
  } else {
    $property setValue $violations
  }
  puts "route_violations $violations"
  return $violations
}

# A database written after a global route of the touched nets only, with no
# detailed route, stores the count of the nets left without wires as its
# violations, so that no later stage takes it for a clean route; make
# route-redo routes it in full (route-eco with ROUTE_ECO_DETAIL=none, and
# stepping B's ECO).
proc route_store_unwired {block} {
  set open [llength [unwired_nets $block]]
  set property [odb::dbIntProperty_find $block route_violations]
  if {$property eq "NULL"} {
    odb::dbIntProperty_create $block route_violations $open
  } elseif {$open} {
    $property setValue $open
  }
  return $open
}

# The stage and the SDC that the route stages load: the base's detailed
# route unless ROUTE_STAGE and ROUTE_SDC name others (stepping B's patch
# route is 6_0_route with 6_0_route.sdc)
proc route_stage {} {
  return [expr {[env_var_exists_and_non_empty ROUTE_STAGE] ? $::env(ROUTE_STAGE) : "5_2_route"}]
}
proc route_sdc {} {
  return [expr {[env_var_exists_and_non_empty ROUTE_SDC] ? $::env(ROUTE_SDC) : "5_1_grt.sdc"}]
}

# Write beside the saved database and swap at the end, so that a session that
# ends during the write leaves the last whole database in place. The one
# replaced is kept under the name given.
proc route_write {saved previous} {
  set next [file rootname $saved].next.odb
  log_cmd write_db $next
  if {[file exists $saved]} {
    file rename -force $saved $previous
  }
  file rename $next $saved
}

# One extraction serves both corners: the platform's rules have one process
# corner, and the corners differ only in their cells. A SPEF read once
# reaches only the first corner, so it is read for each.
proc route_read_spef {spef} {
  if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# The stages that time a detailed route (route_extract.tcl, route_eco.tcl,
# route_vt.tcl) read the committed SDC as the sign-off reads it: after the
# route's parasitics, with the tree built, so that the port budgets count
# from the register nearest this route's own mean clock arrival
# (at_mean_arrival). The SDC that the other stages load was written at
# global route and keeps the register that that stage's tree gave. The
# database is loaded with an empty SDC first, since an input delay with a
# reference pin can be neither replaced nor unset.
proc route_load_unconstrained {stage} {
  set empty $::env(RESULTS_DIR)/route_unconstrained.sdc
  set out [open $empty w]
  puts $out "# written by flow/route_save.tcl: no constraints; the route stages source the committed SDC after the parasitics"
  close $out
  load_design $stage.odb [file tail $empty]
}

proc route_constraints {spef} {
  route_read_spef $spef
  set ::clock_tree_built 1
  source $::env(SF_SDC)
  # a load that the SDC sets is timed right only once the parasitics are
  # read again
  route_read_spef $spef
  if {![array exists ::clock_arrival::chosen]} {
    error "route-constraints: the SDC chose no reference register (at_mean_arrival)"
  }
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock register
    puts "route-constraints: $clock port budgets count from $register"
  }
}

# cells as routed: master, place and the net on each pin
proc cell_state {inst} {
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] $x $y [$inst getOrient] $pins]
}
proc block_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [cell_state $inst]
  }
  return $state
}

# cells that are new or whose master, place or pins changed since the state
# given, as a dict keyed by name
proc changed_cells {block before} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
      dict set cells $name 1
    }
  }
  return $cells
}

# signal and clock nets on each cell that is new or whose master, place or
# pins changed since the state given, by name
proc changed_nets {block before} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return $nets
}

# signal and clock nets without wires
proc unwired_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    # a net of one pin (a cell left driving nothing) needs no wire
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [$net getITermCount] + [$net getBTermCount] > 1} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# take the wires off the nets named (a dict keyed by name)
proc route_unwire {nets} {
  set block [ord::get_db_block]
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# the outlines of the cells named in cells (a dict keyed by name), grown by
# the halo given (in database units), in bins of 5 um
proc cell_boxes {block cells halo} {
  set boxes [dict create]
  foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    for {set bx [expr {$x0 / 5000}]} {$bx <= $x1 / 5000} {incr bx} {
      for {set by [expr {$y0 / 5000}]} {$by <= $y1 / 5000} {incr by} {
        dict lappend boxes "$bx,$by" [list $x0 $y0 $x1 $y1]
      }
    }
  }
  return $boxes
}

# whether the box given touches one of those of cell_boxes
proc box_near {boxes x0 y0 x1 y1} {
  for {set bx [expr {$x0 / 5000}]} {$bx <= $x1 / 5000} {incr bx} {
    for {set by [expr {$y0 / 5000}]} {$by <= $y1 / 5000} {incr by} {
      if {![dict exists $boxes "$bx,$by"]} {
        continue
      }
      foreach other [dict get $boxes "$bx,$by"] {
        lassign $other ox0 oy0 ox1 oy1
        if {$x1 >= $ox0 && $x0 <= $ox1 && $y1 >= $oy0 && $y0 <= $oy1} {
          return 1
        }
      }
    }
  }
  return 0
}

# signal and clock nets on the cells that lie within the halo given (in
# database units) of a cell named in cells (a dict keyed by name), added to
# nets (a dict keyed by name). A new cell beside a routed one can leave that
# cell's pins with no access point past the old wires (DRT-1231, seen on the
# block in run 024's first closing step), so their nets are routed again too.
proc neighbour_nets {block cells halo nets} {
  set boxes [cell_boxes $block $cells $halo]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![box_near $boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] 1
        incr added
      }
    }
  }
  return [list $nets $added]
}

# The detailed router loads every wire of the block and runs its first
# three rounds over the whole block, however few nets lack wires: stepping
# B's route of 756 nets on run 025's route took 4 h 42 min of processor time
# in its round 0, against 6 h 06 min for round 0 of the whole route. For a
# route of the nets without wires only, each net that keeps its wires is
# held: made special for the route, with each shape of its wire copied as a
# special wire, and its own wire detached, so that the router sees fixed
# shapes that it routes round and does not route again. Its global-route
# guides are taken off too, since the router reads the guides of special
# nets and stopped on them (DRT-0218 on 1,002 nets, most of them held); they
# are kept in the list returned. route_release puts each held net back as it
# was. Supply nets are special already.
#
# A held wire on M1 to M3 over a cell that is new or has changed can leave
# that cell's pins no way in: run 027's first held route ended with four M2
# shorts between new nets and held ones that its router could not remove.
# So a net with a wire or via below M4 over a cell named in cells (a dict
# keyed by name), or within two M2 tracks of its outline, is not held: its
# wire comes off and it is routed again with the others. (With a row height
# in place of the two tracks, 275 random cells of run 025's route freed
# 5,340 nets.)
proc route_hold {block {cells {}} {hold 1}} {
  set held {}
  set shapes 0
  set freed 0
  # the cells' outlines grown by two M2 tracks
  set boxes [cell_boxes $block $cells [expr {2 * [[[$block getTech] findLayer M2] getPitch]}]]
  set low {}
  foreach name {M1 M2 M3} {
    lappend low [[[$block getTech] findLayer $name] getRoutingLevel]
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set ps [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    # A held net's shapes get the default spacing from the router, so a net
    # with a non-default rule (the tree's root nets, at double spacing) has
    # each metal shape grown by its rule's spacing over the layer's: on gcd,
    # a held route then left the 4 violations that the router counts on the
    # clean route as well, against 7 without the growth.
    set ndr [$net getNonDefaultRule]
    # the net's shapes: {via x y} or {layer x0 y0 x1 y1}
    set net_shapes {}
    set over 0
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $ps]} {
        set shape [$ps cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend net_shapes [list $via $x $y]
          if {$ndr ne "NULL"} {
            foreach vbox [$via getBoxes] {
              set layer [$vbox getTechLayer]
              if {[$layer getType] ne "ROUTING"} {
                continue
              }
              set rule [$ndr getLayerRule $layer]
              if {$rule eq "NULL"} {
                continue
              }
              set grow [expr {max(0, [$rule getSpacing] - [$layer getSpacing])}]
              if {$grow > 0} {
                lappend net_shapes [list $layer [expr {$x + [$vbox xMin] - $grow}] [expr {$y + [$vbox yMin] - $grow}] \
                  [expr {$x + [$vbox xMax] + $grow}] [expr {$y + [$vbox yMax] + $grow}]]
              }
            }
          }
          set level [[$via getBottomLayer] getRoutingLevel]
          set box [list $x $y $x $y]
        } else {
          set r [$shape getBox]
          set layer [$shape getTechLayer]
          set box [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
          set grow 0
          if {$ndr ne "NULL"} {
            set rule [$ndr getLayerRule $layer]
            if {$rule ne "NULL"} {
              set grow [expr {max(0, [$rule getSpacing] - [$layer getSpacing])}]
            }
          }
          lappend net_shapes [list $layer [expr {[$r xMin] - $grow}] [expr {[$r yMin] - $grow}] \
            [expr {[$r xMax] + $grow}] [expr {[$r yMax] + $grow}]]
          set level [$layer getRoutingLevel]
        }
        if {!$over && [dict size $boxes] && $level in $low} {
          set over [box_near $boxes {*}$box]
        }
      }
    }
    if {$over} {
      odb::dbWire_destroy $wire
      incr freed
      continue
    }
    if {!$hold} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach entry $net_shapes {
      odb::dbSBox_create $swire {*}$entry NONE
      incr shapes
    }
    set guides {}
    foreach guide [$net getGuides] {
      set via [$guide getViaLayer]
      lappend guides [list [$guide getLayer] $via [$guide getBox] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    # With the pins still on a special net, the router crashed at its end
    # while writing the access points (dbITerm::setAccessPoint, on the
    # block and on gcd), so the held net's pins are taken off it for the
    # route and put back after.
    # A dont-touch net or cell refuses the disconnection (ODB-0372 on the
    # spare cells' tie nets), so the mark is taken off for the route too.
    set touch {}
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend touch $net
    }
    set iterms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend touch $inst
      }
      lappend iterms $iterm
      $iterm disconnect
    }
    lappend held [list $net $wire $swire $guides $iterms $touch]
  }
  puts "route-hold: [llength $held] nets held with $shapes shapes, $freed nets over the [dict size $cells] cells given taken off to route again"
  return $held
}

proc route_release {held} {
  foreach entry $held {
    lassign $entry net wire swire guides iterms touch
    odb::dbSWire_destroy $swire
    $net clearSpecial
    foreach iterm $iterms {
      $iterm connect $net
    }
    foreach object $touch {
      $object setDoNotTouch 1
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via box congested jumper term
      set new [odb::dbGuide_create $net $layer $via $box $congested]
      $new setIsJumper $jumper
      $new setIsConnectedToTerm $term
    }
  }
  puts "route-hold: [llength $held] nets released"
}

# signal and clock nets named as sources of the violations in a report of
# the detailed router (-output_drc), as a dict keyed by name. A line that
# does not read, or a violation that names no net, fails.
proc route_report_nets {report} {
  if {![file exists $report]} {
    error "route-hold: no violation report $report"
  }
  set nets [dict create]
  set violations 0
  set named 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    } elseif {[string match "violation type:*" $line]} {
      incr violations
    } elseif {[string match "srcs:*" $line]} {
      set found 0
      foreach source [lrange [split $line] 1 end] {
        if {[string match "net:*" $source]} {
          dict set nets [string range $source 4 end] 1
          set found 1
        }
      }
      if {$found} {
        incr named
      }
    } elseif {![string match "bbox = *" $line] } {
      close $file
      error "route-hold: unread line in $report: $line"
    }
  }
  close $file
  if {$named != $violations} {
    error "route-hold: [expr {$violations - $named}] of $violations violations in $report name no net"
  }
  return $nets
}

# Detailed route of the nets without wires, with the others held, in one
# pass, which stops after ten rounds unless the arguments cap the rounds.
# A pass that has reached its last few violations otherwise spins on them
# for up to the router's 64 rounds (run 027's first held route: 4
# violations from round 6 to round 17 and on, a minute or two a round). The
# router cannot move a held wire, so a violation between a new wire and a
# held one stays; make route-fix then takes the wires off every net that the
# violations name and routes them again with the rest held. A second pass
# in the same session stopped on guides (DRT-0053 on the block in run 027,
# DRT-0218 on gcd), and one in a session of its own routed clean on gcd, so
# each pass has a session of its own. The violation count is returned and
# stored.
proc route_held {block route_args report {cells {}}} {
  if {"-droute_end_iter" ni $route_args} {
    lappend route_args -droute_end_iter 9
  }
  set held [route_hold $block $cells]
  log_cmd detailed_route -output_drc $report {*}$route_args
  set violations [route_store_violations]
  route_release $held
  puts "route-hold: the pass ended with $violations violations"
  return $violations
}

# the raw opcodes and operands of a wire, in pairs
proc wire_raw {wire} {
  set raw {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend raw [$wire getOpcode $i] [$wire getData $i]
  }
  return $raw
}

# A net's wire written again with every path FIXED, so that the detailed
# router keeps it as it is and routes the other nets round it. Junctions and
# point properties, which the router never writes, stop the stage. The
# decoder gives a patch rectangle's offsets only through reference
# arguments, so they are read from the raw operands (a rectangle opcode, 14,
# and its three operands, 11).
proc wire_fix {net} {
  set wire [$net getWire]
  set rects {}
  foreach {op value} [wire_raw $wire] {
    if {($op & 0x1f) == 14} {
      lappend rects [list $value]
    } elseif {($op & 0x1f) == 11 && [llength $rects] && [llength [lindex $rects end]] < 4} {
      lset rects end [concat [lindex $rects end] $value]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $odb::dbWireDecoder_PATH {
        lappend ops [list path [$decoder getLayer] NULL]
      } $odb::dbWireDecoder_POINT {
        if {[$decoder getProperty] != 0} {
          error "wire_fix: [$net getName] has a point property"
        }
        lappend ops [list point {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        lappend ops [list via [$decoder getVia]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via [$decoder getTechVia]]
      } $odb::dbWireDecoder_RECT {
        set rects [lassign $rects rect]
        lappend ops [list rect {*}$rect]
      } $odb::dbWireDecoder_ITERM {
        lappend ops [list iterm [$decoder getITerm]]
      } $odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [$decoder getBTerm]]
      } $odb::dbWireDecoder_RULE {
        if {[lindex $ops end 0] ne "path"} {
          error "wire_fix: [$net getName] has a rule after [lindex $ops end 0]"
        }
        lset ops end 2 [$decoder getRule]
      } default {
        error "wire_fix: [$net getName] has wire opcode $op"
      }
  }
  set before [wire_raw $wire]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach entry $ops {
    set values [lassign $entry kind]
    switch $kind {
      path {
        lassign $values layer rule
        if {$rule eq "NULL"} {
          $encoder newPath $layer FIXED
        } else {
          $encoder newPath $layer FIXED $rule
        }
      }
      point { $encoder addPoint {*}$values }
      via { $encoder addVia {*}$values }
      tech_via { $encoder addTechVia {*}$values }
      rect { $encoder addRect {*}$values }
      iterm { $encoder addITerm {*}$values }
      bterm { $encoder addBTerm {*}$values }
    }
  }
  $encoder end
  # the same wire, with only the paths' wire type changed
  set after [wire_raw $wire]
  if {[llength $before] != [llength $after]} {
    error "wire_fix: [$net getName] changed its length"
  }
  foreach {op value} $before {new_op new_value} $after {
    set mask [expr {($op & 0x1f) in {0 1 2 13} ? 0x1f : 0xff}]
    if {($op & $mask) != ($new_op & $mask) || $value != $new_value} {
      error "wire_fix: [$net getName] changed beyond its wire type"
    }
  }
}

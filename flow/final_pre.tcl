# the platform gives M8 and M9 no resistance, and the drop analysis of the
# final report stops without one (PSM-0021). The values are those of the
# platform's extraction rules at the layers' minimum width.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Supply pins on no net: global_connect passes over a dont_touch cell, and
# the spare gates and ties of databases placed before the spares were
# connected at their creation (run 021) reached the final stage so. Such
# cells are connected here by the design's own global connection rules and
# keep their dont_touch.
set block [ord::get_db_block]
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected $inst
      break
    }
  }
}
set cleared {}
foreach inst $unconnected {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend cleared $inst
  }
}
global_connect
foreach inst $cleared {
  $inst setDoNotTouch 1
}
set left 0
foreach inst $unconnected {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr left
    }
  }
}
puts "final_pre: [llength $unconnected] cells had supply pins on no net, $left pins left"
if {$left} {
  error "final_pre: $left supply pins are still on no net"
}

# A net may not share a cell's name, since the Verilog netlist gives both
# one name space: the sign-off's netlist reader stopped on the spare ties of
# databases placed before their nets were named apart (run 021). Such a net
# takes the suffix _net.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[$block findNet ${name}_net] ne "NULL"} {
    error "final_pre: net $name shares a cell's name, and ${name}_net is taken"
  }
  $net rename ${name}_net
  incr renamed
}
puts "final_pre: $renamed nets renamed apart from cells of the same name"

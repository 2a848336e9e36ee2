set level $::env(LEVEL)
source [file join [file dirname [info script]] .. flow $level setup.tcl]
source [file join [file dirname [info script]] .. flow common scan.tcl]

read_layout_libraries
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set misses {}

proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc layer_number {name} {
  return [string range $name 1 end]
}

proc top_layer_of {range} {
  return [lindex [split $range -] 1]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# SETTINGS
# The flow's own settings must keep to the specification's targets, so that a
# changed setting is caught even where the layout still looks right.
if {$level eq "rop_slice"} {
  set top_layer M5
  set chains_wanted 4
  if {$utilization != 0.54} { miss "setting utilization is $utilization, not 0.54" }
  if {$aspect != 1.5} { miss "setting aspect is $aspect, not 1.5" }
  if {$pin_layer ne "M5"} { miss "setting pin_layer is $pin_layer, not M5" }
} else {
  set top_layer M7
  set chains_wanted 4
  if {$slice_channel > 12.0} { miss "setting slice_channel is $slice_channel um, over 12" }
}
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  if {[layer_number [top_layer_of $range]] > [layer_number $top_layer]} {
    miss "setting $name reaches [top_layer_of $range], above $top_layer"
  }
}
if {$scan_chains != $chains_wanted} { miss "setting scan_chains is $scan_chains, not $chains_wanted" }

# WIRES
foreach net [$block getNets] {
  set highest 0
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
          set highest [$layer getRoutingLevel]
        }
      }
    }
    set limit [expr {$level eq "rop_slice" ? 5 : 9}]
    if {$highest > $limit} {
      miss "supply net [$net getName] reaches M$highest, above M$limit"
    }
  }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set allowed [expr {$level eq "rop_slice" ? {R0 MY} : {R0 MX}}]
foreach inst $macros {
  if {[$inst getOrient] ni $allowed} {
    miss "macro [$inst getName] is [$inst getOrient], not one of $allowed"
  }
  if {![string match *FIRM* [$inst getPlacementStatus]] && ![string match *LOCKED* [$inst getPlacementStatus]]} {
    miss "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}

# SLICE FLOORPLAN
if {$level eq "rop_slice"} {
  if {![near [expr {$die_width / $die_height}] 1.5 0.015]} {
    miss [format "outline %.3f x %.3f um is not 3:2" $die_width $die_height]
  }

  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
  if {![near $placed_utilization 54.0 3.0]} {
    miss [format "utilization %.1f%% is not within 3 points of 54%%" $placed_utilization]
  }

  # Banks: two pairs, each a mirrored bank then an upright one, facing a channel.
  set banks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend banks [list [[$inst getBBox] xMin] $inst]
    }
  }
  set banks [lsort -integer -index 0 $banks]
  if {[llength $banks] != 4} {
    miss "[llength $banks] banks, not 4"
  } else {
    set order {}
    foreach item $banks {
      lappend order [[lindex $item 1] getOrient]
    }
    if {$order ne {MY R0 MY R0}} {
      miss "banks west to east are $order, not MY R0 MY R0"
    }
    foreach {west east} {0 1 2 3} {
      set west_box [[lindex $banks $west 1] getBBox]
      set east_box [[lindex $banks $east 1] getBBox]
      set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
      if {![near $channel $channel_width 0.01]} {
        miss [format "pair channel is %.2f um, not %.2f" $channel $channel_width]
      }
      if {[um [expr {[$west_box yMin] - [$core yMin]}]] > 0.05 || [um [expr {[$east_box yMin] - [$core yMin]}]] > 0.05} {
        miss "banks of a pair do not stand on the south edge of the core"
      }
    }
    foreach {index edge} [list 0 [$core xMin] 3 [$core xMax]] {
      set box [[lindex $banks $index 1] getBBox]
      if {[$box xMin] != $edge && [$box xMax] != $edge} {
        miss "outer bank [[lindex $banks $index 1] getName] is not flush with the core edge"
      }
    }

    # Routing band over each inner bank, up to the core top, free of cells.
    foreach index {1 2} {
      set box [[lindex $banks $index 1] getBBox]
      set band [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]]
      set intruders 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set cell [$inst getBBox]
        if {[$cell xMax] > [lindex $band 0] && [$cell xMin] < [lindex $band 2]
            && [$cell yMax] > [lindex $band 1] && [$cell yMin] < [lindex $band 3]} {
          incr intruders
        }
      }
      if {$intruders > 0} {
        miss "$intruders cells in the routing band over [[lindex $banks $index 1] getName]"
      }
    }
  }

  # Pins: all on the north edge, all on M5.
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne "M5"} {
          miss "pin [$bterm getName] on $layer"
        }
        if {[$bterm getSigType] ni {POWER GROUND} && [$box yMax] != [$die yMax]} {
          miss "pin [$bterm getName] is not on the north edge"
        }
      }
    }
  }
}

# TOP FLOORPLAN
if {$level eq "rop_top"} {
  set slices {}
  foreach inst $macros {
    if {[regexp {^u_slice_([0-7])$} [$inst getName] -> index]} {
      dict set slices $index $inst
    }
  }
  if {[dict size $slices] != 8} {
    miss "[dict size $slices] slices, not 8"
  } else {
    foreach index [dict keys $slices] {
      set inst [dict get $slices $index]
      set box [$inst getBBox]
      set wanted [expr {$index / 4 ? "MX" : "R0"}]
      if {[$inst getOrient] ne $wanted} {
        miss "u_slice_$index is [$inst getOrient], not $wanted"
      }
      if {$index % 4 > 0} {
        set west_box [[dict get $slices [expr {$index - 1}]] getBBox]
        set channel [um [expr {[$box xMin] - [$west_box xMax]}]]
        if {$channel > 12.0 || $channel < 0.0} {
          miss [format "channel west of u_slice_%d is %.2f um" $index $channel]
        }
      }
    }
    set spine [um [expr {[[[dict get $slices 4] getBBox] yMin] - [[[dict get $slices 0] getBBox] yMax]}]]
    if {![near $spine $spine_height 0.6]} {
      miss [format "spine is %.2f um, not %.2f" $spine $spine_height]
    }
  }

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[regexp {^(l2f_|l2e_)} $name]} {
      if {[$box xMax] != [$die xMax]} { miss "pin $name is not on the east edge" }
    } elseif {[$box xMin] != [$die xMin]} {
      miss "pin $name is not on the west edge"
    }
    if {[layer_number [[$box getTechLayer] getName]] > 7} {
      miss "pin $name above M7"
    }
  }
}

# SCAN CHAINS
# Each chain is followed from its input port to its output port, from flop to
# flop, through lockup latches and the buffers and inverter pairs that repair
# adds.
proc next_scan_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] || ([string match DLL* $master] && $pin eq "D")} {
      set output [$inst findITerm [expr {[string match DLL* $master] ? "Q" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[next_scan_pins [$output getNet]]
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_port $output $port]} {
        return 1
      }
    }
  }
  return 0
}

set in_chain {}
set lengths {}
for {set chain 0} {$chain < $chains_wanted} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  while {1} {
    if {[reaches_port $net "scan_out\[$chain\]"]} {
      set ended 1
      break
    }
    set next [next_scan_pins $net]
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $in_chain [$flop getName]]} {
      break
    }
    dict set in_chain [$flop getName] $chain
    incr length
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {!$ended || $length == 0} {
    miss "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] ($length flops traced)"
  }
  lappend lengths $length
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  miss "chains are not balanced: [join $lengths {, }] flops"
}
set left_out 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $in_chain [$inst getName]]} {
    incr left_out
  }
}
if {$left_out > 0} {
  miss "$left_out scan flops in no chain"
}
set plain 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^DFFH} [[$inst getMaster] getName]] && ![excluded_from_scan $name $scan_exclude]} {
    incr plain
  }
}
if {$plain > 0} {
  miss "$plain flops without scan"
}

puts "check_floorplan $level: chains [join $lengths {, }], [llength $misses] misses"
exit [expr {[llength $misses] > 0}]

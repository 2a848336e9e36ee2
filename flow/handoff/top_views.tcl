source [file join [file dirname [info script]] .. rop_top setup.tcl]
source [file join [file dirname [info script]] .. common final.tcl]

proc fail {text} {
  puts "top views: $text"
  exit 1
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# One corner a session, from the functional SDC without its driving cells, as
# the slice's views are written. The slices count by their own views.
set view_corner $::env(VIEW_CORNER)
set corner [dict get {ss slow tt typical ff fast} $view_corner]

read_db [final_path $design.odb]
read_libraries $corner
read_slice_view $corner
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef [final_path $design.spef]

# TIMING VIEW
write_timing_model -library_name ${design}_$view_corner -cell_name $design $::env(VIEW_LIB)

# ABSTRACT
# Written once, with the slow view. Every metal layer is blocked over the
# whole top, but for the pins, and the supplies are the M9 straps.
if {$view_corner eq "ss"} {
  set raw_lef $::env(VIEW_LEF).raw
  write_abstract_lef -bloat_occupied_layers $raw_lef

  set handle [open $raw_lef]
  set lines [split [read $handle] "\n"]
  close $handle

  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]

  # Pins and blockages of the abstract
  set lef_shapes [dict create]
  set lef_uses [dict create]
  set blocked {}
  set pin ""
  set in_blockages 0
  foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      dict set lef_shapes $pin {}
    } elseif {[regexp {^  END (\S+)$} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s+USE (\w+) ;$} $line -> use]} {
      dict set lef_uses $pin $use
    } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
      set pin_layer $layer
    } elseif {$pin ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
      dict lappend lef_shapes $pin [list $pin_layer {*}[lmap value [list $x0 $y0 $x1 $y1] {format %.3f $value}]]
    } elseif {$line eq "  OBS"} {
      set in_blockages 1
    } elseif {$in_blockages && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
      lappend blocked $layer
    } elseif {$in_blockages && $line eq "  END"} {
      set in_blockages 0
    }
  }

  # Pins against the layout
  set signal_pins 0
  foreach term [$block getBTerms] {
    set name [$term getName]
    set type [$term getSigType]
    set shapes {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        lappend shapes [list $layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        if {$type eq "SIGNAL" && [$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} {
          fail "pin $name is on neither the west nor the east edge"
        }
        if {$type in {POWER GROUND} && $layer ne "M9"} {
          fail "supply pin $name has a shape on $layer"
        }
      }
    }
    if {![dict exists $lef_shapes $name]} {
      fail "pin $name is missing from the abstract"
    }
    if {[lsort $shapes] ne [lsort [dict get $lef_shapes $name]]} {
      fail "pin $name has other shapes in the abstract than in the layout"
    }
    set use [dict get {SIGNAL SIGNAL CLOCK SIGNAL POWER POWER GROUND GROUND} $type]
    if {[dict get $lef_uses $name] ni [list $use CLOCK]} {
      fail "pin $name is USE [dict get $lef_uses $name] in the abstract"
    }
    if {$use eq "SIGNAL"} {
      incr signal_pins
    }
  }
  if {[dict size $lef_shapes] != [llength [$block getBTerms]]} {
    fail "the abstract has [dict size $lef_shapes] pins, the layout [llength [$block getBTerms]]"
  }

  # The abstract blocks the metal layers but no cut layer. A cut between two
  # blocked metals is added as blocked too, so that no tool drops a via there.
  set top_level 0
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set cuts {}
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level && $name ni $blocked} {
      fail "routing layer $name is not blocked in the abstract"
    }
    if {[$layer getType] eq "CUT" && [$layer getLowerLayer] ne "NULL" && [$layer getUpperLayer] ne "NULL"
        && [[$layer getLowerLayer] getName] in $blocked && [[$layer getUpperLayer] getName] in $blocked} {
      lappend cuts $name
    }
  }
  set outline [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}]]
  set fixed {}
  set in_blockages 0
  foreach line $lines {
    if {$line eq "  OBS"} {
      set in_blockages 1
    } elseif {$in_blockages && $line eq "  END"} {
      foreach cut $cuts {
        lappend fixed "    LAYER $cut ;" "     RECT  $outline ;"
      }
      set in_blockages 0
    }
    lappend fixed $line
  }
  set handle [open $::env(VIEW_LEF) w]
  puts -nonewline $handle [join $fixed "\n"]
  close $handle
  file delete $raw_lef
  puts "top views: $signal_pins signal pins on the west and east edges, supplies on M9, blocked [join $blocked {, }],\
    and the cuts [join $cuts {, }]"
}

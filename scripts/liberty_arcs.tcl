# Port arcs of a Liberty view, by pin and by max or min check. Early
# clock-to-output times stand in a group with an sdf_cond, and a pin without
# one reads its one table for both.
proc read_liberty_arcs {path} {
  set handle [open $path]
  set pins [dict create]
  set cell ""
  set depth 0
  set pin ""
  set pin_depth -1
  set timing_depth -1
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set text [string trim $line]
    if {[regexp {^cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{$} $text -> name]} {
      if {$cell ne ""} {
        close $handle
        error "$path has a second cell, $name"
      }
      set cell $name
    } elseif {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{$} $text -> name]} {
      set pin $name
      set pin_depth $depth
      dict set pins $pin [dict create direction "" clock 0 clocks {} arcs {} edge_groups {}]
    } elseif {$pin ne "" && [regexp {^timing\s*\(\s*\)\s*\{$} $text]} {
      set timing_depth $depth
      set timing [dict create related "" type "" early 0 tables {}]
    } elseif {$timing_depth >= 0} {
      if {[regexp {^related_pin\s*:\s*"([^"]+)"\s*;$} $text -> related]} {
        dict set timing related $related
      } elseif {[regexp {^timing_type\s*:\s*(\w+)\s*;$} $text -> type]} {
        dict set timing type $type
      } elseif {[regexp {^sdf_cond\s*:} $text]} {
        dict set timing early 1
      } elseif {[regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(} $text -> table]} {
        dict lappend timing tables [expr {[string match "*rise*" $table] ? "rise" : "fall"}]
      }
    } elseif {$pin ne ""} {
      if {[regexp {^direction\s*:\s*(\w+)\s*;$} $text -> direction]} {
        dict set pins $pin direction $direction
      } elseif {[regexp {^clock\s*:\s*true\s*;$} $text]} {
        dict set pins $pin clock 1
      }
    }

    incr depth [regexp -all "\{" $text]
    incr depth -[regexp -all "\}" $text]
    if {$timing_depth >= 0 && $depth <= $timing_depth} {
      set timing_depth -1
      if {[catch {add_liberty_arc pins $pin $timing} message]} {
        close $handle
        error "$path line $number: $message"
      }
    }
    if {$pin ne "" && $depth <= $pin_depth} {
      set pin ""
      set pin_depth -1
    }
  }
  close $handle
  if {$cell eq "" || $depth != 0} {
    error "$path: no cell, or its braces do not close"
  }

  # Clock-to-output checks
  dict for {name fields} $pins {
    foreach group [dict get $fields edge_groups] {
      lassign $group related early rfs
      set checks [expr {$early ? "min" : "max"}]
      if {!$early && [lsearch -exact [dict get $fields edge_groups] [list $related 1 $rfs]] < 0} {
        set checks {max min}
      }
      foreach check $checks {
        foreach rf $rfs {
          dict set pins $name arcs $check $rf 1
        }
      }
    }
    dict unset pins $name edge_groups
  }
  return [list $cell $pins]
}

proc add_liberty_arc {pins_name pin timing} {
  upvar $pins_name pins
  set type [dict get $timing type]
  set related [dict get $timing related]
  set rfs [lsort -unique [dict get $timing tables]]
  switch -- $type {
    setup_rising {
      set check max
    }
    hold_rising {
      set check min
    }
    rising_edge {
      dict set pins $pin edge_groups [concat [dict get $pins $pin edge_groups] \
        [list [list $related [dict get $timing early] $rfs]]]
      set check ""
    }
    min_pulse_width - minimum_period - min_clock_tree_path - max_clock_tree_path {
      if {![dict get $pins $pin clock]} {
        error "$type on $pin, which is no clock pin"
      }
      return
    }
    default {
      error "timing_type '$type' of $pin is not compared by this check"
    }
  }
  if {$related eq "" || $rfs eq ""} {
    error "$type arc of $pin without a related pin or a table"
  }
  set clocks [dict get $pins $pin clocks]
  if {[lsearch -exact $clocks $related] < 0} {
    dict set pins $pin clocks [lappend clocks $related]
  }
  if {$check ne ""} {
    foreach rf $rfs {
      dict set pins $pin arcs $check $rf 1
    }
  }
}

source [file join [file dirname [info script]] liberty_arcs.tcl]

proc fail {text} {
  puts "liberty: $text"
  puts "FAIL"
  exit 1
}

set options [dict create --limit 5.0]
foreach {name value} $argv {
  if {$name ni {--level --corner --liberty --flat --model --report --limit}} {
    fail "unknown option $name"
  }
  dict set options $name $value
}
foreach name {--level --corner --liberty --flat --model --report} {
  if {![dict exists $options $name]} {
    fail "missing option $name"
  }
}
set level [dict get $options --level]
set corner [dict get $options --corner]
set limit [dict get $options --limit]

if {[catch {read_liberty_arcs [dict get $options --liberty]} result]} {
  fail $result
}
lassign $result cell liberty_pins
if {$cell ne $level} {
  fail "[dict get $options --liberty] holds cell $cell, not $level"
}

# POINTS
# Worst slack of each arc over its points
proc read_points {path} {
  if {![file readable $path]} {
    fail "file '$path' not readable"
  }
  set handle [open $path]
  set pins [dict create]
  set slacks [dict create]
  set arrivals [dict create]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set fields [split $line "\t"]
    if {[llength $fields] != 13} {
      close $handle
      fail "$path line $number not understood: $line"
    }
    lassign $fields instance pin direction point
    foreach value [concat [lrange $fields 4 7] [lrange $fields 9 12]] {
      if {$value ne "INF" && ![string is double -strict $value]} {
        close $handle
        fail "$path line $number not understood: $line"
      }
    }
    dict set pins [list $instance $pin] $direction
    foreach {check rf} {max rise max fall min rise min fall} slack [lrange $fields 4 7] \
        arrival [lrange $fields 9 12] {
      set key [list $instance $pin $check $rf]
      if {$slack ne "INF" && (![dict exists $slacks $key] || $slack < [dict get $slacks $key])} {
        dict set slacks $key $slack
      }
      if {$arrival ne "INF"} {
        dict set arrivals $key $arrival
      }
    }
  }
  close $handle
  if {$number == 0} {
    fail "$path is empty"
  }
  return [list $pins $slacks $arrivals]
}

lassign [read_points [dict get $options --flat]] flat_pins flat_slacks flat_arrivals
lassign [read_points [dict get $options --model]] model_pins model_slacks model_arrivals
if {[lsort [dict keys $flat_pins]] ne [lsort [dict keys $model_pins]]} {
  fail "the flat and the model sessions list different pins"
}

# ARCS
# An arc timed in one view only does not match, and a Liberty arc that no
# instance times is not checked. Both fail.
set errors {}
set unmatched {}
set untimed 0
set clock_pins {}
set compared [dict create]
dict for {key direction} $flat_pins {
  lassign $key instance pin
  if {![dict exists $liberty_pins $pin]} {
    fail "$instance/$pin has no pin in [dict get $options --liberty]"
  }
  if {[dict get $liberty_pins $pin direction] ne $direction} {
    fail "$instance/$pin is an $direction, and [dict get $liberty_pins $pin direction] in the Liberty view"
  }
  if {[dict get $liberty_pins $pin clock]} {
    lappend clock_pins $pin
    continue
  }
  foreach {check rf} {max rise max fall min rise min fall} {
    set arc [list $instance $pin $check $rf]
    set in_flat [dict exists $flat_slacks $arc]
    set in_model [dict exists $model_slacks $arc]
    set in_liberty [dict exists $liberty_pins $pin arcs $check $rf]
    if {$in_flat && $in_model && $in_liberty} {
      set model [dict get $model_slacks $arc]
      set flat [dict get $flat_slacks $arc]
      set load -
      if {[dict exists $model_arrivals $arc] && [dict exists $flat_arrivals $arc]} {
        set load [format %.2f [expr {[dict get $model_arrivals $arc] - [dict get $flat_arrivals $arc]}]]
      }
      set kind [dict get {input {max setup min hold} output {max late min early}} $direction $check]
      lappend errors [list [expr {$model - $flat}] $instance $pin $kind $rf $model $flat $load]
      dict set compared [list $pin $check $rf] 1
    } elseif {$in_flat || $in_model} {
      lappend unmatched "$instance/$pin $check $rf: flat [expr {$in_flat ? "timed" : "untimed"}],\
        model [expr {$in_model ? "timed" : "untimed"}], Liberty [expr {$in_liberty ? "arc" : "no arc"}]"
    } elseif {$in_liberty} {
      incr untimed
    }
  }
}
set never {}
dict for {pin fields} $liberty_pins {
  dict for {check rfs} [dict get $fields arcs] {
    foreach rf [dict keys $rfs] {
      if {![dict exists $compared [list $pin $check $rf]]} {
        lappend never "$pin $check $rf"
      }
    }
  }
}

# REPORT
set errors [lmap row [lsort -real -decreasing -index 0 [lmap row $errors {list [expr {abs([lindex $row 0])}] {*}$row}]] {
  lrange $row 1 end
}]
set handle [open [dict get $options --report] w]
puts $handle [join {error_ps instance pin check rf model_slack_ps flat_slack_ps driver_arrival_shift_ps} "\t"]
foreach row $errors {
  puts $handle [join [list [format %.2f [lindex $row 0]] {*}[lrange $row 1 end]] "\t"]
}
close $handle

set misses [expr {[llength $unmatched] + [llength $never]}]
foreach line [lrange $unmatched 0 9] {
  puts "liberty: $level $corner unmatched $line"
}
foreach line [lrange $never 0 9] {
  puts "liberty: $level $corner Liberty arc timed nowhere: $line"
}
if {$errors eq ""} {
  fail "$level $corner: no arc compared"
}
set over 0
foreach row $errors {
  if {abs([lindex $row 0]) > $limit} {
    incr over
  }
}
if {$level eq "rop_top"} {
  set where "at the ports"
} else {
  set where "on [llength [lsort -unique [lmap row $errors {lindex $row 1}]]] instances"
}
puts "liberty: $level $corner [llength $errors] arcs $where, $over over $limit ps, [llength $unmatched] unmatched,\
  [llength $never] Liberty arcs timed nowhere, $untimed untimed in both views, clock pins [lsort -unique $clock_pins] left out"
lassign [lindex $errors 0] worst instance pin kind rf model flat load
set line [format "liberty: %s %s worst %s %s %s: slack %.2f ps by the Liberty view, %.2f ps flat" \
  $level $corner [expr {$level eq "rop_top" ? $pin : "$instance/$pin"}] $kind $rf $model $flat]
if {$load ne "-"} {
  append line ", the top's driver $load ps later by the view"
}
puts $line
puts [format "FIGURE liberty_arc_error_ps_%s_%s %.2f" $level $corner [expr {abs($worst)}]]
if {$misses > 0 || abs($worst) > $limit} {
  puts "liberty: $level $corner fails"
  puts "FAIL"
  exit 1
}
puts "liberty: $level $corner passes"
puts "PASS"

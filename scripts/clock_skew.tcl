source [file join [file dirname [info script]] .. flow common kit.tcl]
set check_prefix skew
source [file join [file dirname [info script]] check_session.tcl]
source [file join [file dirname [info script]] .. flow common tree.tcl]

set level $::env(LEVEL)
set limit_ps 30.0
set corners {slow fast}

# DESIGN
read_layout_libraries
foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : {}}] {
  read_lef [need_file $lef]
}
read_def [need_file $::env(SKEW_DEF)]

define_corners {*}$corners
foreach corner $corners {
  set process [dict get $corner_process $corner]
  foreach file [liberty_files $process] {
    read_liberty -corner $corner $file
  }
  set variable SLICE_LIB_[string toupper $process]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    read_liberty -corner $corner [need_file $::env($variable)]
  }
}

set ::clock_tree_built 1
read_sdc [need_file $::env(SDC_FILE)]
set_propagated_clock [all_clocks]

# A routed database brings its parasitics. Behind the tree alone they are
# estimated from the placement, and the figures are marked as such.
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
  read_spef [need_file $::env(SKEW_SPEF)]
  set parasitics extracted
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# PORT REGISTERS
set port_registers [port_register_clock_pins]
if {[dict size $port_registers] == 0} {
  fail "no register on a port path in $level"
}

# ARRIVALS
# The rising clock's arrival at a pin, midway between early and late, for one
# corner, as {clock ps}.
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

proc spread {values} {
  set mean [mean $values]
  set worst 0.0
  foreach value $values {
    set worst [expr {max($worst, abs($value - $mean))}]
  }
  return [list $mean $worst [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set misses 0
set worst_skew 0.0
foreach corner $corners {
  set by_clock [dict create]
  dict for {inst_name pin} $port_registers {
    set arrival [rise_arrival $pin $corner]
    if {$arrival eq ""} {
      fail "no rising clock arrival at [get_full_name $pin] in corner $corner"
    }
    dict lappend by_clock {*}$arrival
  }
  dict for {clock values} $by_clock {
    lassign [spread $values] mean skew low high
    puts [format "skew: %-5s %-8s %5d port registers, insertion %.1f ps (%.1f to %.1f), %.1f ps from the mean" \
            $corner $clock [llength $values] $mean $low $high $skew]
    if {$mean <= 0.0} {
      puts "skew: $clock has no insertion delay in corner $corner, so no clock tree was read"
      incr misses
    }
    set worst_skew [expr {max($worst_skew, $skew)}]
  }
}
puts "skew: parasitics $parasitics"
puts [format "FIGURE port_register_skew_ps_%s %.1f" $level $worst_skew]
if {$worst_skew > $limit_ps} {
  incr misses
}

# SLICE CLOCK PINS
# The top balances its registers against the slices' own insertion delay, so
# the eight slice clock pins must see the same arrival.
set slice_pins [get_pins -quiet u_slice_*/clk]
if {$level eq "rop_top"} {
  if {[llength $slice_pins] != 8} {
    fail "expected eight slice clock pins, found [llength $slice_pins]"
  }
  set worst_pins 0.0
  foreach corner $corners {
    set values {}
    foreach pin $slice_pins {
      set arrival [rise_arrival $pin $corner]
      if {$arrival eq ""} {
        fail "no rising clock arrival at [get_full_name $pin] in corner $corner"
      }
      lappend values [lindex $arrival 1]
    }
    lassign [spread $values] mean skew low high
    puts [format "skew: %-5s slice clock pins, arrival %.1f ps (%.1f to %.1f)" $corner $mean $low $high]
    set worst_pins [expr {max($worst_pins, $high - $low)}]
  }
  puts [format "FIGURE slice_clock_pin_skew_ps %.1f" $worst_pins]
  if {$worst_pins > $limit_ps} {
    incr misses
  }
}

if {$misses > 0} {
  puts "FAIL"
  exit 1
}
puts "PASS"

source [file join [file dirname [info script]] .. flow common kit.tcl]
set check_prefix liberty
source [file join [file dirname [info script]] check_session.tcl]
source [file join [file dirname [info script]] liberty_arcs.tcl]

set level $::env(LEVEL)
set view $::env(VIEW)
set corner $::env(CORNER)
set process [dict get {ss SS tt TT ff FF} $corner]

proc read_arcs {path} {
  if {[catch {read_liberty_arcs [need_file $path]} result]} {
    fail $result
  }
  return $result
}

proc timing_fields {pin what} {
  set fields {}
  foreach check {max min} {
    foreach rf {rise fall} {
      set value [get_property $pin ${what}_${check}_$rf]
      if {$value eq ""} {
        set value INF
      }
      lappend fields $value
    }
  }
  return $fields
}

# LIBRARIES
foreach file [liberty_files $process] {
  read_liberty $file
}

# DESIGN
# Flat: both netlists, and each slice's parasitics under its instance. Model
# of the slice: the top's netlist and parasitics, with the slice's Liberty
# view. Model of the top: its Liberty view in a shell with the same ports.
if {$view eq "flat"} {
  read_verilog [need_file $::env(SLICE_NETLIST)]
  read_verilog [need_file $::env(TOP_NETLIST)]
  link_design rop_top
} elseif {$level eq "rop_slice"} {
  read_liberty [need_file $::env(SLICE_LIB)]
  read_verilog [need_file $::env(TOP_NETLIST)]
  link_design rop_top
} else {
  read_liberty [need_file $::env(TOP_LIB)]
  set handle [open [need_file $::env(TOP_NETLIST)]]
  set header ""
  while {[gets $handle line] >= 0} {
    append header $line " "
    if {[string first ";" $line] >= 0} {
      break
    }
  }
  set declarations {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
      lappend declarations $line
    } elseif {[string trim $line] ne ""} {
      break
    }
  }
  close $handle
  if {![regexp {module\s+rop_top\s*\((.*)\);} $header -> port_list] || $declarations eq ""} {
    fail "no module header of rop_top in $::env(TOP_NETLIST)"
  }
  set ports [lmap port [split $port_list ,] {string trim $port}]
  set shell_file [file join $::env(REPORT_DIR) rop_top_shell.v]
  set handle [open $shell_file w]
  puts $handle "module rop_top_shell ([join $ports {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  rop_top u_top ([join [lmap port $ports {format {.%s(%s)} $port $port}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $shell_file
  link_design rop_top_shell
}

set slices [get_cells -quiet -filter "ref_name == rop_slice" u_slice_*]
if {$level eq "rop_slice" && [llength $slices] != 8} {
  fail "expected eight slices, found [llength $slices]"
}

# PARASITICS
if {$view eq "flat"} {
  lassign [read_flat_parasitics [lmap slice $slices {get_full_name $slice}]] missing partial
  if {[llength $missing] + $partial > 0} {
    fail "[llength $missing] loaded drivers without parasitics, $partial partly without"
  }
} elseif {$level eq "rop_slice"} {
  read_spef [need_file $::env(TOP_SPEF)]
}

# CONSTRAINTS
# The SDC is read without ::clock_tree_built, so that its port delays count
# from the clock edge and not from the register nearest the mean arrival,
# which only the flat view has.
read_sdc [need_file $::env(SDC_FILE)]
set_propagated_clock [all_clocks]

# The top's port delays are taken out of its SDC. Each port gets 0 after
# every clock that its arcs name, and a port without arcs 0 after every
# clock, so that any flat path through it shows.
if {$level eq "rop_top"} {
  lassign [read_arcs $::env(TOP_LIB)] cell liberty_pins
  set port_clocks [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict lappend port_clocks [get_full_name $source] $clock
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $liberty_pins $name]} {
      fail "port $name has no pin in $::env(TOP_LIB)"
    }
    if {[dict get $liberty_pins $name clock]} {
      continue
    }
    set clocks {}
    foreach related [dict get $liberty_pins $name clocks] {
      if {![dict exists $port_clocks $related]} {
        fail "$name has arcs to $related, which is no clock source"
      }
      lappend clocks {*}[dict get $port_clocks $related]
    }
    if {$clocks eq ""} {
      set clocks [all_clocks]
    }
    set add {}
    foreach clock $clocks {
      if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock {*}$add $port
      } else {
        set_output_delay 0 -clock $clock {*}$add $port
      }
      set add -add_delay
    }
  }
}

# SLACK AT EACH PORT ARC
# One line a point, with the arrivals at the top's driver for a slice input
set out [open $::env(OUT) w]
if {$level eq "rop_top"} {
  foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    set name [get_full_name $port]
    puts $out [join [list top $name [get_property $port direction] $name {*}[timing_fields $pin slack] \
      - INF INF INF INF] "\t"]
  }
} else {
  foreach slice $slices {
    set instance [get_full_name $slice]
    foreach pin [get_pins -of_objects $slice] {
      set direction [get_property $pin direction]
      set net [get_nets -quiet -of_objects $pin]
      set points {}
      set driver -
      set arrivals {INF INF INF INF}
      if {$net ne ""} {
        set drivers [sta::net_driver_pins $net]
        if {$direction eq "input" && [llength $drivers] == 1
            && ![string match "$instance/*" [get_full_name [lindex $drivers 0]]]} {
          set driver [lindex $drivers 0]
          set arrivals [timing_fields $driver arrival]
          set driver [get_full_name $driver]
        }
        if {$view eq "model" && $direction eq "input"} {
          set points [list $pin]
        } else {
          foreach source $drivers {
            foreach load [wire_loads $source] {
              set inside [string match "$instance/*" [get_full_name $load]]
              if {($direction eq "input") == $inside} {
                lappend points $load
              }
            }
          }
        }
      }
      set line [list $instance [get_name $pin] $direction]
      foreach point $points {
        puts $out [join [list {*}$line [get_full_name $point] {*}[timing_fields $point slack] $driver {*}$arrivals] "\t"]
      }
      if {$points eq ""} {
        puts $out [join [list {*}$line - INF INF INF INF $driver {*}$arrivals] "\t"]
      }
    }
  }
}
close $out
puts "liberty: $level $view $corner points written"

# Shared by the project checks that run in the router's timer. Each script
# sets check_prefix, the word its lines start with, before it sources this.

# A check that cannot go on ends the session with its verdict.
proc fail {text} {
  puts "$::check_prefix: $text"
  puts "FAIL"
  exit 1
}

proc need_file {path} {
  if {$path eq "" || ![file readable $path]} {
    fail "file '$path' not readable"
  }
  return $path
}

# Loads of a driver, which are its wire edges in the timing graph. These cross
# the slice edge where the net does.
proc wire_loads {pin} {
  set loads {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend loads [[$edge to] pin]
      }
    }
    $edges finish
  }
  return $loads
}

# The top's nets from TOP_SPEF, then each slice's own from SLICE_SPEF under
# its instance. Returns the loaded drivers without parasitics (names), the
# count of drivers with part of their net missing, and the count of drivers
# without loads, which have no wire to extract and count for nothing.
proc read_flat_parasitics {slices} {
  read_spef [need_file $::env(TOP_SPEF)]
  foreach slice $slices {
    read_spef -path $slice [need_file $::env(SLICE_SPEF)]
  }
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "parasitic annotation report not understood"
  }
  set missing {}
  set floating 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq ""} {
      fail "unannotated driver '$name' not found in the netlist"
    }
    if {[llength [wire_loads $pin]] == 0} {
      incr floating
    } else {
      lappend missing $name
    }
  }
  return [list $missing $partial $floating]
}

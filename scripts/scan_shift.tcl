source [file join [file dirname [info script]] .. flow common kit.tcl]

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

proc fail {text} {
  puts "scan: $text"
  puts "FAIL"
  exit 1
}

# NETLIST
# The top is read with the slice netlist, so that its chains are traced
# through every slice.
read_layout_libraries
foreach netlist $::env(NETLISTS) {
  if {![file readable $netlist]} {
    fail "netlist $netlist not readable"
  }
  read_verilog $netlist
}
link_design $level
set block [ord::get_db_block]

# CHAIN TRACE
# Walk back from each scan_out through buffers, inverters and lockup latches to
# the scan flop that drives it, then on from its SI pin, until a scan_in port.
proc net_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

proc trace_chain {block scan_out} {
  set bterm [$block findBTerm $scan_out]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on $scan_out"
  }
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  set latches 0
  for {set steps 0} {$steps < 1000000} {incr steps} {
    lassign [net_source $net] kind source
    if {$kind eq "port"} {
      return [list $source $flops [expr {$inversions % 2}] $latches]
    }
    if {$kind eq "none"} {
      fail "$scan_out: net [$net getName] has no driver"
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    set pin [[$source getMTerm] getName]
    if {[regexp {^SDF} $master] && $pin eq "QN"} {
      incr flops
      incr inversions
      set net [input_net $inst SI]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [input_net $inst A]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [input_net $inst A]
    } elseif {[regexp {^(DLL|DHL)} $master]} {
      incr latches
      set net [input_net $inst D]
    } else {
      fail "$scan_out: [$inst getName] ($master, pin $pin) is not a scan flop, buffer, inverter or latch"
    }
  }
  fail "$scan_out: chain does not end"
}

# PORTS
# Buses are grouped by name for the harness.
set widths [dict create]
set directions [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict set directions $name [$bterm getIoType]
  if {![dict exists $widths $name] || $index + 1 > [dict get $widths $name]} {
    dict set widths $name [expr {$index + 1}]
  }
}
if {![dict exists $widths scan_out] || [dict get $widths scan_out] < 1} {
  fail "$level has no scan_out bus"
}
set chains [dict get $widths scan_out]

set report [open $out_dir/chains.txt w]
puts $report "chain scan_in flops inverting latches"
set lengths {}
set inverting {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_chain $block "scan_out\[$chain\]"] source flops inverts latches
  puts $report "$chain $source $flops $inverts $latches"
  if {$source ne "scan_in\[$chain\]"} {
    close $report
    fail "scan_out\[$chain\] is reached from $source, not scan_in\[$chain\]"
  }
  if {$flops == 0} {
    close $report
    fail "scan_out\[$chain\] has no flop behind it"
  }
  lappend lengths $flops
  lappend inverting $inverts
}
close $report
puts "scan: $chains chains of [join $lengths {, }] flops in $level"

# HARNESS SETUP
# Clocks take the shift clock, scan_en and test_mode are high, resets are
# released and every other input is held low.
set setup [open $out_dir/scan_setup.svh w]
puts $setup "localparam int CHAINS = $chains;"
puts $setup "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $setup "localparam bit INVERTS \[CHAINS\] = '{[join $inverting {, }]};"
close $setup

set instance [open $out_dir/scan_dut.svh w]
set connections {}
dict for {name direction} $directions {
  set width [dict get $widths $name]
  if {$direction eq "OUTPUT"} {
    if {$name eq "scan_out"} {
      lappend connections "    .scan_out (scan_out)"
    } else {
      set wire_name unused_$name
      puts $instance "wire \[[expr {max($width, 1) - 1}]:0\] $wire_name;"
      lappend connections "    .$name ($wire_name)"
    }
    continue
  }
  switch -- $name {
    clk - reg_clk { set value shift_clk }
    scan_in { set value scan_in }
    scan_en - test_mode - rst_n - reg_rst_n { set value "1'b1" }
    default { set value "'0" }
  }
  lappend connections "    .$name ($value)"
}
puts $instance ""
puts $instance "$level dut ("
puts $instance [join $connections ",\n"]
puts $instance ");"
close $instance

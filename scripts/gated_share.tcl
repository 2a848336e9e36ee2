source [file join [file dirname [info script]] .. flow common kit.tcl]

set level $::env(LEVEL)
set limit_pct 95.0

proc fail {text} {
  puts "gating: $text"
  puts "FAIL"
  exit 1
}

# NETLIST
# The top is linked with the slice netlist. Slice flops then carry the slice
# instance in their names and are left to the slice's own count.
read_layout_libraries
foreach netlist $::env(NETLISTS) {
  if {![file readable $netlist]} {
    fail "netlist $netlist not readable"
  }
  read_verilog $netlist
}
link_design $level
set block [ord::get_db_block]

# CLOCK TRACE
# From a flop's clock pin back through buffers and inverters, to the output of
# a clock gate or to a port.
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return [list unclocked ""]
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list undriven [$net getName]]
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate [$driver_inst getName]]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [list other "[$driver_inst getName] ($master)"]
    }
    set net [[$driver_inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list undriven "[$driver_inst getName]/A"]
    }
  }
  return [list other "clock path deeper than 64 cells"]
}

# COUNT
set counts [dict create gate 0 port 0 other 0 undriven 0 unclocked 0]
set examples [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first / $name] >= 0} {
    continue
  }
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_source $inst] kind source
  dict incr counts $kind
  if {$kind ne "gate" && ![dict exists $examples $kind]} {
    dict set examples $kind "$name from $source"
  }
}

set flops [tcl::mathop::+ {*}[dict values $counts]]
if {$flops == 0} {
  fail "no flop found in $level"
}
dict for {kind count} $counts {
  puts [format "gating: %-10s %6d flops" $kind $count]
}
dict for {kind example} $examples {
  puts "gating: $kind, for example $example"
}

set share [expr {100.0 * [dict get $counts gate] / $flops}]
puts [format "FIGURE gated_flop_pct_%s %.2f" $level $share]
if {$share < $limit_pct} {
  puts "FAIL"
  exit 1
}
puts "PASS"

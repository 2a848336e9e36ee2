set macro_clock_pins {clk rclk wclk}

# Buffers of the approved clock-tree list whose names match the pattern.
proc tree_cells {pattern} {
  set handle [open $::env(CLOCK_TREE_LIST)]
  set cells {}
  foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {[string match $pattern $name]} {
      lappend cells $name
    }
  }
  close $handle
  if {[llength $cells] == 0} {
    error "no clock-tree cell matches $pattern"
  }
  return $cells
}

# The clock gate whose own clock comes from the clock port.
proc entry_gate {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no clock gate on $port"
}

# Hold at every SRAM data, address and enable pin, worst first.
proc report_macro_hold {masters corner file} {
  global macro_clock_pins
  set pins {}
  foreach master $masters {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ni $macro_clock_pins} {
        lappend pins $pin
      }
    }
  }
  report_checks -path_delay min -to $pins -corner $corner -group_path_count 5 -format full_clock > $file
  report_checks -path_delay min -to $pins -corner $corner -group_path_count [llength $pins] \
    -endpoint_path_count 1 -format end >> $file
}

# POCKETS
# A pocket is a box of the core that wires leave only through its top edge,
# such as the channel between two banks. Each is {name x_low y_low x_high
# y_high} in database units. A net with pins in two pockets runs round the
# banks, which the tree builder's estimates do not see.

proc pin_place {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pocket_of {iterm pockets} {
  lassign [pin_place $iterm] x y
  foreach pocket $pockets {
    lassign $pocket name x_low y_low x_high y_high
    if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
      return $name
    }
  }
  return ""
}

proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_place $iterm] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# A clock gate whose registers lie in several pockets gets a copy in each
# but the one that holds most of them, and a gate that stands outside that
# pocket moves into it. Fixed gates, such as the entry gate, stay. A copy shares the gate's enable, test and clock nets
# and stands at the middle of its registers. Cells are legalised after.
proc split_gates {pockets} {
  set block [ord::get_db_block]
  set copies 0
  set moves 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate isFixed]} {
      continue
    }
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        dict lappend loads [pocket_of $iterm $pockets] $iterm
      }
    }
    set inside [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} \
      [dict remove $loads ""]]
    if {[llength $inside] == 0} {
      continue
    }
    foreach {pocket iterms} [lrange $inside 2 end] {
      set name [$gate getName]_$pocket
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation {*}[centre_of $iterms]
      $copy setPlacementStatus PLACED
      incr copies
    }
    if {[pocket_of [$gate findITerm GCLK] $pockets] ne [lindex $inside 0]} {
      $gate setLocation {*}[centre_of [lindex $inside 1]]
      incr moves
    }
  }
  global_connect
  puts "clock: $copies gate copies and $moves gates moved into the pockets of their registers"
}

# The sinks of the net that lie in a pocket move behind a tap buffer near the
# pocket's top, so that the tree gives each pocket a branch of its own. The
# taps are legalised after.
proc tap_pockets {net_name pockets cell} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach pocket $pockets {
    lassign $pocket name x_low y_low x_high y_high
    set tap_net [odb::dbNet_create $block ${name}_clock]
    $tap_net setSigType CLOCK
    set moved 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [pocket_of $iterm [list $pocket]] eq $name} {
        $iterm disconnect
        $iterm connect $tap_net
        incr moved
      }
    }
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_clock_tap]
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    $tap setLocation [expr {($x_low + $x_high) / 2}] [expr {$y_high - 2 * $row_height}]
    $tap setPlacementStatus PLACED
    set_dont_touch [$tap getName]
    puts "clock: $moved sinks in $name behind [$tap getName]"
  }
  global_connect
}

# A clock gate or buffer whose loads all belong to one inclusive region's group
# joins that group, since the legaliser would otherwise put it on the nearest
# free site outside, which beside a channel is across a bank. Repeated, so that
# a buffer in front of gates that have joined joins too.
proc join_load_groups {} {
  set block [ord::get_db_block]
  set joined 0
  for {set round 0} {$round < 4} {incr round} {
    set count 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[$inst isFixed] || [$inst getGroup] ne "NULL" || \
          !([string match ICG* $master] || [string match BUF* $master])} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set groups {}
      set loads {}
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend groups [[$iterm getInst] getGroup]
          lappend loads $iterm
        }
      }
      set groups [lsort -unique $groups]
      if {[llength $groups] != 1 || $groups eq "NULL"} {
        continue
      }
      $groups addInst $inst
      $inst setLocation {*}[centre_of $loads]
      incr count
    }
    incr joined $count
    if {$count == 0} {
      break
    }
  }
  puts "clock: $joined gates and buffers joined the region of their loads"
}

# The pockets of the slice: each bank pair's channel and the centre between
# the pairs, from the foot of the banks to their tops.
proc bank_pockets {master} {
  set banks [lsort -integer -index 0 [lmap inst [instances_of $master] {list [[$inst getBBox] xMin] $inst}]]
  set pockets {}
  foreach {name west east} [list west_channel 0 1 centre 1 2 east_channel 2 3] {
    set west_box [[lindex $banks $west 1] getBBox]
    set east_box [[lindex $banks $east 1] getBBox]
    lappend pockets [list $name [$west_box xMax] [$west_box yMin] [$east_box xMin] \
      [expr {min([$west_box yMax], [$east_box yMax])}]]
  }
  return $pockets
}

# Clock pins of the registers that a port path starts or ends at, by
# instance name. Clock ports and the test controls, held by case analysis,
# have no port path, and macros count at their own level.
proc port_register_clock_pins {} {
  set register_clock_pins [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {![get_property $inst is_macro]} {
      dict set register_clock_pins [get_full_name $inst] $pin
    }
  }

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set port_registers [dict create]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in {scan_en test_mode}} {
      continue
    }
    foreach pin [sta::get_fanout -from $port -endpoints_only -flat] {
      set inst_name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $register_clock_pins $inst_name]} {
        dict set port_registers $inst_name [dict get $register_clock_pins $inst_name]
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [sta::get_fanin -to $port -startpoints_only -flat] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $register_clock_pins $inst_name]} {
          dict set port_registers $inst_name $pin
        }
      }
    }
  }
  return $port_registers
}

# The rising clock arrival at a pin, midway between early and late.
proc pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at $pin"
  }
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# PORT REGISTER TRIM
# Port budgets count from the mean clock arrival at the port registers, and
# each may differ from it by 30 ps. Each clock driver whose port registers sit
# more than the window before the mean gets a delay buffer at its clock input,
# named from the prefix, and the update command times the design again. A
# buffer adds 30 to 60 ps at SS, more than a group a few ps early lacks, so
# each group is timed again and its buffer is taken back where the group now
# ends more than the late limit after the new mean (one such group ended
# 37 ps late at the top), and is not tried again. The mean moves with every
# pass, and a pass that leaves the worst register further from it than before
# is taken back whole and ends the trim (five passes had chased the mean up to
# 44 ps from a group that no buffer could help). Drivers named clock_* belong
# to a level's own trunk and are left alone.
proc port_clock_groups {port_clock_pins} {
  set groups [dict create]
  foreach pin $port_clock_pins {
    if {[catch {pin_arrival [get_full_name $pin] clk slow} arrival]} {
      continue
    }
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {[llength $driver] != 1} {
      continue
    }
    dict lappend groups [get_full_name $driver] $arrival
  }
  return $groups
}

proc port_clock_skew {groups} {
  set arrivals [concat {*}[dict values $groups]]
  if {[llength $arrivals] == 0} {
    error "no port register has a clock arrival"
  }
  set centre [mean $arrivals]
  return [expr {max([tcl::mathfunc::max {*}$arrivals] - $centre, $centre - [tcl::mathfunc::min {*}$arrivals])}]
}

proc trim_port_clocks {window late passes prefix buffer update} {
  set block [ord::get_db_block]
  set port_clock_pins [dict values [port_register_clock_pins]]
  set trimmed 0
  set serial 0
  set refused {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set groups [port_clock_groups $port_clock_pins]
    set target [mean [concat {*}[dict values $groups]]]
    set skew [port_clock_skew $groups]
    set tried {}
    dict for {driver values} $groups {
      set before [mean $values]
      if {$before >= $target - $window} {
        continue
      }
      set inst [$block findInst $driver]
      if {$inst eq "NULL" || [string match clock_* $driver] || $driver in $refused} {
        continue
      }
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      lassign [pin_place [$inst findITerm $input]] x y
      set added [insert_buffer -load_pins [get_pins $driver/$input] -buffer_cell $buffer \
        -buffer_name ${prefix}_$serial -net_name ${prefix}_${serial}_net -location [list [microns $x] [microns $y]]]
      incr serial
      lappend tried $driver $added
    }
    {*}$update
    set groups [port_clock_groups $port_clock_pins]
    set moved [mean [concat {*}[dict values $groups]]]
    set kept {}
    set back {}
    foreach {driver added} $tried {
      if {[dict exists $groups $driver] && [mean [dict get $groups $driver]] <= $moved + $late} {
        lappend kept $added
      } else {
        lappend back $added
        lappend refused $driver
      }
    }
    if {[llength $back] > 0} {
      remove_buffers $back
      {*}$update
    }
    if {[llength $kept] == 0} {
      puts [format "clock: trim pass %d, port registers at a mean of %.1f ps, %.1f ps from it, %d taken back" \
        $pass $target $skew [llength $back]]
      break
    }
    set after [port_clock_skew [port_clock_groups $port_clock_pins]]
    if {$after >= $skew} {
      remove_buffers $kept
      {*}$update
      puts [format "clock: trim pass %d, port registers at a mean of %.1f ps, %.1f ps from it; %.1f ps after the pass, which is taken back" \
        $pass $target $skew $after]
      break
    }
    set_dont_touch $kept
    incr trimmed [llength $kept]
    puts [format "clock: trim pass %d, port registers at a mean of %.1f ps, %.1f ps from it; %.1f ps after %d drivers delayed, %d taken back" \
      $pass $target $skew $after [llength $kept] [llength $back]]
  }
  return $trimmed
}

# The same trim on the routed wires, whose extraction timing sees only once it
# is read back as a SPEF. The new buffers are placed and routed in place.
proc trim_port_clocks_routed {window late passes buffer} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef [stage_path eco_trim spef]
  read_spef [stage_path eco_trim spef]
  global_route -start_incremental
  set trimmed [trim_port_clocks $window $late $passes clock_retrim $buffer {}]
  if {$trimmed > 0} {
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [report_path eco_trim_drc.rpt] -droute_time_limit $::route_time_limit
  } else {
    global_route -end_incremental
  }
  return $trimmed
}

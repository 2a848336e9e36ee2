source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]
source [file join [file dirname [info script]] .. common judge.tcl]

load_stage pdn
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN FLOPS
swap_scan_flops scan_en $scan_exclude
connect_clock_gate_tests test_mode

# READ WORD REGISTERS
# A pair's read word and skid registers feed the centre, and every wire from
# the channel to the centre runs round the inner bank through the band above
# it. The placer counts the straight line through the bank and drew them to
# the foot of the channel or into the centre, 200 um of wire away. Each pair's
# registers are held in the top of its own channel, next to the band. The foot
# of the channel below the read multiplexers is closed to cells, since the
# placer would fill it with centre logic that has the same detour.
set block [ord::get_db_block]
set halo [dbu $macro_halo]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
foreach pair {0 1} {
  set banks {}
  foreach inst [instances_of fakeram_256x128] {
    if {[regexp {bank\\?\[(\d)\\?\]} [$inst getName] -> index] && $index % 2 == $pair} {
      lappend banks [list [[$inst getBBox] xMin] [$inst getBBox]]
    }
  }
  lassign [lmap item [lsort -integer -index 0 $banks] {lindex $item 1}] left right
  set channel_left [expr {[$left xMax] + $halo}]
  set channel_right [expr {[$right xMin] - $halo}]

  set region [odb::dbRegion_create $block read_word_$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $channel_left [expr {[$left yMax] - [dbu $read_word_depth]}] $channel_right [$left yMax]
  set group [odb::dbGroup_create $region read_word_$pair]

  # The foot ends on a row edge, and the taps, end caps and rows under it go.
  # Rows left there would count as untapped, though nothing can stand on them.
  set foot_top [expr {[$left yMax] - [dbu [expr {$read_word_depth + $read_mux_room}]]}]
  set foot_top [expr {$core_bottom + ($foot_top - $core_bottom) / $row_height * $row_height}]
  odb::dbBlockage_create $block $channel_left [$left yMin] $channel_right $foot_top
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$box yMax] <= $foot_top \
        && [$box xMin] >= $channel_left && [$box xMax] <= $channel_right} {
      odb::dbInst_destroy $inst
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $foot_top && [$box xMin] >= $channel_left && [$box xMax] <= $channel_right} {
      odb::dbRow_destroy $row
    }
  }

  set members 0
  foreach inst [$block getInsts] {
    if {[regexp {(p2_pair_word|skid_word)\\?\[(\d)\\?\]} [$inst getName] -> word index] && $index == $pair} {
      $group addInst $inst
      incr members
    }
  }
  puts "place: $members read word registers of pair $pair in the top $read_word_depth um of its channel"
  if {$members != 256} {
    error "expected 256 read word registers in pair $pair, found $members"
  }
}

# FIRST PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Stitched by location once the flops have places, then placed again from
# there so that the chain nets are counted.
stitch_scan_chains $scan_chains {scan_in[%d]} {scan_out[%d]} $scan_exclude $scan_band $scan_edge

# PORT BUFFERS
# Every port gets a buffer of its own once the scan outputs are stitched.
# buffer_ports passes over inputs under case analysis, so the two test inputs
# get theirs by hand, kept as they are so that their trees hang behind them.
buffer_ports -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
  set_dont_touch [insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_buffer \
    -net_name ${port}_buffered]
}

# PORT BUFFERS AT THEIR PINS
# The placer drew port buffers towards the logic, inputs up to 69 um from their
# pins and outputs up to 97 um, and hold repair made some input buffers delay
# cells. The wire between pin and buffer then met the top's cell, and the
# slice's timing view, which counts that wire as a lumped load, read up to
# 10 ps off flat timing on inputs and 5 ps on outputs. Each port buffer is put
# at its pin and held there as it is, with its pin's net, so that repair
# buffers and delays behind it.
set core [$block getCoreArea]
set pin_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ni {INPUT OUTPUT} || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[[$inst getMaster] getName] ne $port_buffer} {
    continue
  }
  set pin [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  lappend pin_buffers [list $inst $bterm]
}
detailed_placement
set farthest 0
foreach item $pin_buffers {
  lassign $item inst bterm
  set box [$inst getBBox]
  set pin [$bterm getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2) \
    + abs(([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2)}]
  set farthest [expr {max($farthest, $distance)}]
  $inst setPlacementStatus FIRM
}
puts [format "place: %d port buffers held at their pins, the farthest %.1f um away" [llength $pin_buffers] \
  [microns $farthest]]
if {[llength $pin_buffers] == 0 || $farthest > [dbu $pin_buffer_reach]} {
  error "port buffers must stand within $pin_buffer_reach um of their pins"
}

# PLACEMENT
global_placement -timing_driven -incremental -density $place_density

# SCAN ENABLE AND TEST MODE TREES
# Both ports are held by case analysis, which repair leaves alone unless told,
# and they fan out to every scan flop and clock gate.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

save_stage place
write_verilog [stage_path place v]

# JUDGE
# The routing bands over the inner banks are the passages that count.
set passages {}
set core [[ord::get_db_block] getCoreArea]
foreach blockage [[ord::get_db_block] getBlockages] {
  set box [$blockage getBBox]
  if {[$box dx] < [$core dx] && [$box yMax] == [$core yMax]} {
    lappend passages [list band_[llength $passages] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [$box yMin]] [microns [$box yMax]] {M2 M4}]
  }
}
judge_placement $passages

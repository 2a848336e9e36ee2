source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common floorplan.tcl]
source [file join [file dirname [info script]] .. common tree.tcl]

read_layout_libraries
read_libraries
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set scan_area [scan_area_increase $block]
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]

# The die is the 3:2 outline. The core is inset from it, most along the north
# edge, so that the pins there never meet a strap.
lassign $core_inset inset_west inset_south inset_east inset_north
set inset_width [expr {$inset_west + $inset_east}]
set inset_height [expr {$inset_south + $inset_north}]
set b [expr {$inset_width + $aspect * $inset_height}]
set c [expr {$inset_width * $inset_height - $core_area}]
set height [snap [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}] $height_step]
set width [snap [expr {$aspect * $height}] $width_step]
set core_top [expr {$height - $inset_north}]
set core_box [list $inset_west $inset_south [expr {$width - $inset_east}] $core_top]
set core_used [expr {($width - $inset_width) * ($height - $inset_height)}]
puts [format "outline: cells %.0f um2 (scan %.0f), macros %.0f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $scan_area $macro_area $width $height \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area) / $core_used}]]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core_box -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# BANKS
# Each pair faces a channel. The west bank of a pair is mirrored, so that the
# pins of both banks (left edge, M4) open onto the channel between them.
# Macros are placed without -exact, which puts their pins on tracks and lifts
# the banks by up to one M4 pitch off the core edge.
set banks {}
foreach inst [instances_of fakeram_256x128] {
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    error "no bank number in [$inst getName]"
  }
  dict set banks $index [$inst getName]
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  error "expected banks 0 to 3, found [dict keys $banks]"
}
set bank_width [lindex [size_of [$block findInst [dict get $banks 0]]] 0]
set core_left [lindex $core_box 0]
set core_right [lindex $core_box 2]
set core_bottom [lindex $core_box 1]
set inner_offset [expr {$bank_width + $channel_width}]
set bank_places [list \
  0 [list $core_left MY] \
  2 [list [expr {$core_left + $inner_offset}] R0] \
  1 [list [expr {$core_right - $inner_offset - $bank_width}] MY] \
  3 [list [expr {$core_right - $bank_width}] R0]]
foreach {index place} $bank_places {
  lassign $place x orientation
  place_macro -macro_name [dict get $banks $index] -location [list $x $core_bottom] -orientation $orientation
}

# CENTRE AND QUAD RAMS
set centre_x [expr {$width / 2.0}]

set mask [instances_of fakeregfile_128x64]
lassign [size_of $mask] mask_width mask_height
place_macro -macro_name [$mask getName] -orientation R0 \
  -location [list [snap [expr {$centre_x - $mask_width / 2.0}] $width_step] $core_bottom]

# Tag RAM west of the centre line and queue RAM east of it, pins facing in.
set quad_ram_top [expr {$core_top - $quad_ram_depth}]
set tag [instances_of fakeram7_64x28]
lassign [size_of $tag] tag_width tag_height
place_macro -macro_name [$tag getName] -orientation MY -location [list \
  [snap [expr {$centre_x - $quad_ram_gap / 2.0 - $tag_width}] $width_step] [expr {$quad_ram_top - $tag_height}]]
set queue [instances_of fakeregfile_32x46]
lassign [size_of $queue] queue_width queue_height
place_macro -macro_name [$queue getName] -orientation R0 -location [list \
  [snap [expr {$centre_x + $quad_ram_gap / 2.0}] $width_step] [expr {$quad_ram_top - $queue_height}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROUTING BAND
# The strip above each inner bank is the only east-west passage over the banks
# below M5, so it holds no cells and no rows. Its foot is widened over the
# mouth of the pair channel, where the channel's wires turn into the band.
foreach {inner outer} {2 0 1 3} {
  set box [[$block findInst [dict get $banks $inner]] getBBox]
  set outer_box [[$block findInst [dict get $banks $outer]] getBBox]
  set band_low [microns [$box yMax]]
  set band_west [expr {[microns [$box xMin]] - $macro_halo}]
  set band_east [expr {[microns [$box xMax]] + $macro_halo}]
  keep_out $band_west $band_low $band_east $core_top
  if {$inner == 2} {
    keep_out [expr {[microns [$outer_box xMax]] + $macro_halo}] $band_low $band_west [expr {$band_low + $mouth_depth}]
  } else {
    keep_out $band_east $band_low [expr {[microns [$outer_box xMin]] - $macro_halo}] [expr {$band_low + $mouth_depth}]
  }
}

# Rows are also left out under the M4 supply bars that cross the bands, so
# that the bars meet no rails.
set band_step [expr {($core_top - $band_low) / ($band_bars + 1)}]
for {set bar 1} {$bar <= $band_bars} {incr bar} {
  set middle [expr {$core_bottom + [snap [expr {$band_low + $bar * $band_step - $core_bottom}] 0.54]}]
  keep_out $core_left [expr {$middle - $bar_gap / 2.0}] $core_right [expr {$middle + $bar_gap / 2.0}]
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc interleave {first second} {
  set merged {}
  foreach a $first b $second {
    lappend merged $a $b
  }
  return $merged
}
proc channel_centre {west_inst east_inst} {
  set block [ord::get_db_block]
  set west_edge [[[$block findInst $west_inst] getBBox] xMax]
  set east_edge [[[$block findInst $east_inst] getBBox] xMin]
  return [microns [expr {($west_edge + $east_edge) / 2.0}]]
}
set pin_pitch [expr {$pin_spacing * [microns [[[ord::get_db_tech] findLayer $pin_layer] getPitch]]}]

set west_data [interleave [bus fd_data 0 127] [bus ev_data 0 127]]
set east_data [interleave [bus fd_data 128 255] [bus ev_data 128 255]]
set fill_control [concat fq_valid [bus fq_tile 0 25] [bus fq_line 0 5] \
  fd_valid [bus fd_line 0 5] [bus fd_beat 0 3]]
set evict_control [concat ev_valid [bus ev_tile 0 25] [bus ev_beat 0 3] ev_credit ev_done]
set quad_west [concat [bus bs_data 0 31] [bus bs_index 0 3] bs_word bs_valid \
  ctl_wake ctl_cmd_valid [bus ctl_cmd 0 1] qd_valid [bus qd_quad 0 87]]
set quad_east [concat [bus qd_quad 88 175] sts_qcredit sts_idle sts_cmd_done \
  rst_n scan_en test_mode [interleave [bus scan_in 0 3] [bus scan_out 0 3]]]

# The clock pin sits on the centre line, which a mirrored slice keeps.
place_pin -pin_name clk -layer $pin_layer -location [list $centre_x $height] -force_to_die_boundary

set west_centre [channel_centre [dict get $banks 0] [dict get $banks 2]]
set east_centre [channel_centre [dict get $banks 1] [dict get $banks 3]]
set data_span [expr {([llength $west_data] + 2) * $pin_pitch / 2.0}]
set west_data_end [expr {$west_centre + $data_span}]
set east_data_start [expr {$east_centre - $data_span}]
set quad_start [expr {$centre_x - [llength $quad_west] * $pin_pitch - 2 * $pin_pitch}]
set quad_end [expr {$centre_x + [llength $quad_east] * $pin_pitch + 2 * $pin_pitch}]
set groups [list \
  $west_data [expr {$west_centre - $data_span}] $west_data_end \
  $fill_control $west_data_end $quad_start \
  $quad_west $quad_start [expr {$centre_x - $pin_pitch}] \
  $quad_east [expr {$centre_x + $pin_pitch}] $quad_end \
  $evict_control $quad_end $east_data_start \
  $east_data $east_data_start [expr {$east_centre + $data_span}]]
foreach {pins low high} $groups {
  set need [expr {[llength $pins] * $pin_pitch}]
  if {$high - $low < $need - 0.001} {
    error [format "pin group [lindex $pins 0] needs %.1f um, has %.1f" $need [expr {$high - $low}]]
  }
  set_io_pin_constraint -pin_names $pins -region [format "top:%.3f-%.3f" $low $high] -group -order
}
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_spacing -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude bottom:*

# CLOCK ENTRY
# The entry gate stands in the top row under the clock pin, so that only a
# short stub of the clock runs ungated and the tree grows from the gate.
place_beside_pin [entry_gate clk] $centre_x $core_top

save_stage floorplan

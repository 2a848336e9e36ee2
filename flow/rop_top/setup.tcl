source [file join [file dirname [info script]] .. common kit.tcl]

set design rop_top

# The slice's timing views, once the slice has them, one for each corner that
# the session loads. Until then the top's paths end untimed at the slice pins.
proc read_slice_view {{corners slow}} {
  if {![info exists ::env(SLICE_LIB)] || ![file exists $::env(SLICE_LIB)]} {
    return
  }
  set suffix {slow _ss typical _tt fast _ff}
  foreach corner $corners {
    set view [string map [list _ss.lib [dict get $suffix $corner].lib] $::env(SLICE_LIB)]
    if {[llength $corners] == 1} {
      read_liberty $view
    } else {
      read_liberty -corner $corner $view
    }
  }
}

# FLOORPLAN
set slice_channel 10.368           ;# between the slices of a row
set end_band 30.24                 ;# port logic at the west and east ends
set spine_height 50.22             ;# from the horizontal routing demand
set core_inset {0.432 0.54}         ;# x and y
set slice_halo 1.08
set tap_distance 25

# PINS
set pin_layers {M4 M6}
set pin_spacing 4                  ;# tracks
set pin_reach 60.0                 ;# beyond the spine, on the west and east edges

# POWER
set rail_width 0.018
set strap_pitch 10.8
set m5_width 0.12
set m6_width 0.288
set m7_width 0.544
set mesh_width 2.0                 ;# M8 and M9, the widest that the rules allow
set mesh_pitch 7.2                 ;# M8 and M9, so that bumps 50 apart feed the slices within 2%
set slice_m6_pitch 1.152           ;# over the slices, each net
set slice_m6_offset 1.008          ;# crossings of each net within 0.42 of the slice pins' mid-height

# PLACEMENT AND ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.6
set port_buffer BUFx2_ASAP7_75t_R
set scan_chains 4
set scan_exclude {*sync*}          ;# synchronizer stages stay out of the chains
set scan_band 5.4
set scan_edge west
set layer_adjustments {}             ;# none: the spine routed without overflow
set route_time_limit 900           ;# seconds for each call of the detailed router
set repair_any_gain 1              ;# rounds go on while the long spine wires still gain
set eco_rounds 6                   ;# repair rounds on extracted wires after routing
set eco_slew_margin 20             ;# percent of each slew limit kept in hand
set eco_cap_margin 10              ;# percent of each capacitance limit kept in hand
set eco_setup_margin 15            ;# ps; sign-off read a scan input into a far slice 9 ps below the flow
set eco_hold_margin 15             ;# ps; sign-off read a scan input's hold 8 ps below the flow's
set fill_cells {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_SL}  ;# one set for each Vt implant

# CLOCK TREE AND REPAIR
set repair_corners {slow fast}
set tree_pattern BUFx12*_ASAP7_75t_R   ;# non-SLVT tree of the approved clock-tree list
set max_skew 40
set max_clock_slew 60
set setup_margin 10
set hold_margin 5
set trunk_buffer BUFx12_ASAP7_75t_R  ;# trunk, H-tree and taps
set repeater_distance 100          ;# longest trunk step, in microns
set gate_tree_span 20              ;# half perimeter, in microns, of a clock gate's registers that earns it a tree
set pad_buffer BUFx4_ASAP7_75t_R   ;# delay in front of each column's spine tree, from the clock-tree list
set max_pad_buffers 24
set balance_tolerance 10           ;# ps that spine registers may come after the slices' registers
set trim_window 12                 ;# ps before the port registers' mean that earns a driver a delay buffer
set trim_passes 2
set trim_late 20                   ;# ps after the new mean past which a trimmed group takes its buffer back
set retrim_window 8                ;# ps, the same trim again on the routed wires
set retrim_passes 5                ;# the mean moves up with each pass, and leaves groups early behind it

source [file join [file dirname [info script]] .. common kit.tcl]

set design rop_slice

# FLOORPLAN
set utilization 0.54               ;# cells with scan flops, and macros, over the core
set aspect 1.5                     ;# width over height, north edge long
set height_step 2.16               ;# eight rows and 45 M4 tracks
set width_step 0.432               ;# sites, M3, M4 and M5 tracks
set core_inset {0.216 0.27 0.216 0.54}  ;# west, south, east, north
set channel_width 21.6             ;# between the banks of a pair
set mouth_depth 12.0               ;# keep-out over each channel mouth
set read_word_depth 48.0           ;# top of each channel, for the pair's read word registers
set read_mux_room 8.0              ;# below them, for the read multiplexers; the foot is closed
set macro_halo 1.08
set quad_ram_gap 10.8              ;# tag and queue RAMs, either side of the centre line
set quad_ram_depth 5.4             ;# rows between the north pins and those RAMs
set tap_distance 25

# PINS
set pin_layer M5
set pin_spacing 3                  ;# tracks

# POWER
set band_bars 2                    ;# M4 supply pairs across the routing bands
set bar_gap 1.08                   ;# rows left out under each pair
set rail_width 0.018
set strap_width 0.12
set strap_spacing 0.24
set strap_pitch 10.8

# CLOCK TREE AND REPAIR
set repair_corners {slow fast}
set tree_pattern BUFx12*_ASAP7_75t_R   ;# non-SLVT tree of the approved clock-tree list
set max_skew 40
set max_clock_slew 60
set clock_wire_length 70           ;# longest unbuffered clock wire after global routing, um
set setup_margin 10
set hold_margin 5
set trim_buffer BUFx4_ASAP7_75t_R   ;# delay at an early port-register driver, from the clock-tree list
set trim_window 8                  ;# ps before the port registers' mean that earns a driver a delay buffer
set trim_passes 4
set trim_late 20                   ;# ps after the new mean past which a trimmed group takes its buffer back
set retrim_window 8                ;# ps, the same trim again on the routed wires
set retrim_passes 3                ;# the mean moves up with each pass, and leaves groups early behind it

# PLACEMENT AND ROUTING
set signal_layers M2-M5
set clock_layers M4-M5
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_R
set pin_buffer_reach 12.0          ;# um, from a port pin to its buffer, centre to centre
set scan_chains 4
set scan_exclude {}
set scan_band 5.4                  ;# serpentine band height of the chains
set scan_edge north                ;# where the scan pins are
set layer_adjustments {}             ;# none: any cut overflowed at the foot of the inner banks
set mask_pin_keep_out 0.048          ;# cuts kept off the mask RAM's west pin column, um
set route_time_limit 900           ;# seconds for each call of the detailed router
set repair_any_gain 0              ;# one repair round on the routed wires
set eco_rounds 6                   ;# repair rounds on extracted wires after routing
set eco_slew_margin 20             ;# percent of each slew limit kept in hand
set eco_cap_margin 10              ;# percent of each capacitance limit kept in hand
set eco_setup_margin 0             ;# ps
set eco_hold_margin 15             ;# ps; sign-off read a scan input's hold 8 ps below the flow's
set fill_cells {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_SL}  ;# one set for each Vt implant

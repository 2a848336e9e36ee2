VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rop_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 7 ;
    - u_spine_0.arrive_out\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 8640 ) N ;
    - _12345_ NAND2xp5_ASAP7_75t_R + PLACED ( 6000 6480 ) N ;
    - clkbuf_0_clk BUFx12_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - load_slew17 BUFx3_ASAP7_75t_R + PLACED ( 4000 4320 ) N ;
    - delay17 BUFx4_ASAP7_75t_R + PLACED ( 10000 10800 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 10000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 5000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_spine_0.arrive_out\[4\]$_DFF_P_ CLK ) + USE CLOCK ;
    - a ( PIN a ) ( load_slew17 A ) + USE SIGNAL ;
    - net1 ( load_slew17 Y ) ( delay17 A ) + USE SIGNAL ;
    - net2 ( delay17 Y ) ( _12345_ A ) ( u_spine_0.arrive_out\[4\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rop_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 8 ;
    - f0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - f1 DFFHQNx1_ASAP7_75t_R + PLACED ( 15000 15120 ) N ;
    - b0 BUFx2_ASAP7_75t_R + PLACED ( 3000 4320 ) N ;
    - b1 BUFx2_ASAP7_75t_R + PLACED ( 5000 6480 ) N ;
    - b2 BUFx2_ASAP7_75t_R + PLACED ( 7000 8640 ) N ;
    - b3 BUFx2_ASAP7_75t_R + PLACED ( 9000 10800 ) N ;
    - b4 BUFx2_ASAP7_75t_R + PLACED ( 11000 12960 ) N ;
    - b5 BUFx2_ASAP7_75t_R + PLACED ( 13000 15120 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 10000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 5000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 20000 15000 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( f0 CLK ) ( b0 A ) ;
    - n0 ( b0 Y ) ( b1 A ) ;
    - n1 ( b1 Y ) ( b2 A ) ;
    - n2 ( b2 Y ) ( b3 A ) ;
    - n3 ( b3 Y ) ( b4 A ) ;
    - n4 ( b4 Y ) ( b5 A ) ;
    - n5 ( b5 Y ) ( f1 CLK ) ;
    - a ( PIN a ) ( f0 D ) ;
    - q0 ( f0 QN ) ( f1 D ) ;
    - y ( f1 QN ) ( PIN y ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rop_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 100008 ) ;
COMPONENTS 5 ;
    - u_bank_0 fakeram_256x128 + FIXED ( 0 0 ) FN ;
    - u_bank_2 fakeram_256x128 + FIXED ( 26000 0 ) N ;
    - u_bank_1 fakeram_256x128 + FIXED ( 140000 0 ) S ;
    - u_bank_3 fakeram_256x128 + FIXED ( 183296 0 ) N ;
    - stray DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 90000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 100008 100008 ) FS ;
    - qd_valid + NET qd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 0 50004 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( stray CLK ) ;
    - qd_valid ( PIN qd_valid ) ( stray D ) ;
END NETS
END DESIGN

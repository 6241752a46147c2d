VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pimc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 4320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - clock_gate ICGx1_ASAP7_75t_R + PLACED ( 3510 2160 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 3510 2430 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 500 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1000 42 ) N ;
    - clock_enable + NET clock_enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1500 42 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK ;
    - clock_buffered ( clock_buffer Y ) ( clock_gate CLK ) + USE CLOCK ;
    - gated_clock ( clock_gate GCLK ) ( flop_0 CLK ) ( flop_1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( clock_gate SE ) ( flop_0 SE ) ( flop_1 SE ) + USE SIGNAL ;
    - clock_enable ( PIN clock_enable ) ( clock_gate ENA ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pimc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 17820 6480 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 250 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 250 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 250 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
    - chain_0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - chain_1_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 3510 2160 ) N ;
    - chain_2_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - chain_3_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 6210 2160 ) N ;
    - chain_4_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - chain_5_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 8910 2160 ) N ;
    - chain_6_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 10260 2160 ) N ;
    - chain_7_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 11610 2160 ) N ;
    - chain_8_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 12960 2160 ) N ;
    - chain_9_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - chain_10_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 3510 2430 ) FS ;
    - chain_11_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 4860 2430 ) FS ;
    - chain_12_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 6210 2430 ) FS ;
    - chain_13_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 7560 2430 ) FS ;
    - chain_14_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 8910 2430 ) FS ;
    - chain_15_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 10260 2430 ) FS ;
    - left_out_flop SDFHx1_ASAP7_75t_R + PLACED ( 11610 2430 ) FS ;
    - chain_15_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 12960 2430 ) FS ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - spare_c0_r0_flop SDFHx1_ASAP7_75t_L + FIXED ( 3510 2700 ) N ;
    - spare_c0_r0_tielo TIELOx1_ASAP7_75t_L + FIXED ( 4860 2700 ) N ;
END COMPONENTS
PINS 34 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 500 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1500 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2000 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 2500 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3000 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 3500 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4000 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 4500 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5500 42 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6000 42 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 6500 42 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7000 42 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 7500 42 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 8000 42 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 8500 42 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 9500 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10500 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 11000 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 11500 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12000 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12500 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 13000 42 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 13500 42 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 14000 42 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 14500 42 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 15000 42 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 15500 42 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 16000 42 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 16500 42 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 17000 42 ) N ;
END PINS
NETS 37 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE CLOCK ;
    - clock_buffered ( clock_buffer Y ) ( chain_0_flop_0 CLK ) ( chain_1_flop_0 CLK ) ( chain_2_flop_0 CLK ) ( chain_3_flop_0 CLK ) ( chain_4_flop_0 CLK ) ( chain_5_flop_0 CLK ) ( chain_6_flop_0 CLK ) ( chain_7_flop_0 CLK ) ( chain_8_flop_0 CLK ) ( chain_9_flop_0 CLK ) ( chain_10_flop_0 CLK ) ( chain_11_flop_0 CLK ) ( chain_12_flop_0 CLK ) ( chain_13_flop_0 CLK ) ( chain_14_flop_0 CLK ) ( chain_15_flop_0 CLK ) ( left_out_flop CLK ) ( chain_15_flop_2 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( chain_0_flop_0 SE ) ( chain_1_flop_0 SE ) ( chain_2_flop_0 SE ) ( chain_3_flop_0 SE ) ( chain_4_flop_0 SE ) ( chain_5_flop_0 SE ) ( chain_6_flop_0 SE ) ( chain_7_flop_0 SE ) ( chain_8_flop_0 SE ) ( chain_9_flop_0 SE ) ( chain_10_flop_0 SE ) ( chain_11_flop_0 SE ) ( chain_12_flop_0 SE ) ( chain_13_flop_0 SE ) ( chain_14_flop_0 SE ) ( chain_15_flop_0 SE ) ( left_out_flop SE ) ( chain_15_flop_2 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_0_flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain_0_flop_0 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain_1_flop_0 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain_1_flop_0 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain_2_flop_0 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain_2_flop_0 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain_3_flop_0 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain_3_flop_0 QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain_4_flop_0 SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain_4_flop_0 QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain_5_flop_0 SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain_5_flop_0 QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain_6_flop_0 SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( chain_6_flop_0 QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain_7_flop_0 SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( chain_7_flop_0 QN ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain_8_flop_0 SI ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( chain_8_flop_0 QN ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain_9_flop_0 SI ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( chain_9_flop_0 QN ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain_10_flop_0 SI ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( chain_10_flop_0 QN ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain_11_flop_0 SI ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( chain_11_flop_0 QN ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain_12_flop_0 SI ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( chain_12_flop_0 QN ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain_13_flop_0 SI ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( chain_13_flop_0 QN ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain_14_flop_0 SI ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( chain_14_flop_0 QN ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain_15_flop_0 SI ) + USE SIGNAL ;
    - chain_15_link_1 ( chain_15_flop_0 QN ) ( chain_15_flop_2 SI ) + USE SIGNAL ;
    - spare_c0_r0_tie ( spare_c0_r0_tielo L ) ( spare_c0_r0_flop CLK ) ( spare_c0_r0_flop D ) ( spare_c0_r0_flop SE )
      ( spare_c0_r0_flop SI ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( chain_15_flop_2 QN ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pimc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 160000 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 N DO 4266 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2430 FS DO 4266 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - g_bw[0].u_bw.u_macro fakeram_256x128 + FIXED ( 40000 73840 ) N ;
    - g_bw[1].u_bw.u_macro fakeram_256x128 + FIXED ( 56720 73840 ) N ;
    - g_ws[0].u_ws.u_macro fakeram_256x128 + FIXED ( 90000 73840 ) FN ;
    - g_bw[2].u_bw.u_macro fakeram_256x128 + FIXED ( 106720 73840 ) FN ;
    - g_ws[1].u_ws.u_macro fakeram_256x128 + FIXED ( 140000 73840 ) N ;
    - g_ws[2].u_ws.u_macro fakeram_256x128 + PLACED ( 156720 60000 ) FN ;
    - u_spectra.u_macro fakeram7_64x256 + FIXED ( 180000 2160 ) W ;
    - u_cell_in_halo INVx1_ASAP7_75t_R + PLACED ( 39000 80000 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - u_flop_a SDFHx1_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - u_flop_b SDFHx1_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - u_sync.sync_first_q SDFHx1_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
END COMPONENTS
PINS 5 ;
    - dl_tdata[0] + NET dl_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -40 -40 ) ( 40 40 )
        + PLACED ( 240000 50000 ) W ;
    - ul_in_tdata[0] + NET ul_in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 240000 50000 ) W ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100000 160000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12000 0 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop_a SI ) + USE SIGNAL ;
    - link_a ( u_flop_a QN ) ( u_sync.sync_first_q SI ) + USE SIGNAL ;
    - link_b ( u_sync.sync_first_q QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - dl_tdata[0] ( PIN dl_tdata[0] ) ( u_flop_b D ) + USE SIGNAL
      + ROUTED M8 ( 240000 50000 ) ( 12000 * ) ;
END NETS
END DESIGN

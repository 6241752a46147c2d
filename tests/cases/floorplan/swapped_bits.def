VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pimc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 236304 159840 ) ;
ROW ROW_1_1 asap7sc7p5t 2160 2430 FS DO 2881 BY 1 STEP 54 0 ;
ROW ROW_0_1 asap7sc7p5t 2160 2160 N DO 2881 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 2160 57510 FS DO 4296 BY 1 STEP 54 0 ;
ROW ROW_575_1 asap7sc7p5t 2160 157410 FS DO 716 BY 1 STEP 54 0 ;
TRACKS X 45 DO 6563 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 3330 STEP 48 LAYER M4 ;
TRACKS X 12 DO 4923 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 3330 STEP 48 LAYER M5 ;
COMPONENTS 12 ;
    - g_bw\[0\].u_bw.g_256x128.u_macro fakeram_256x128 + FIXED ( 43008 73680 ) N ;
    - g_bw\[1\].u_bw.g_256x128.u_macro fakeram_256x128 + FIXED ( 59728 73680 ) FN ;
    - g_bw\[2\].u_bw.g_256x128.u_macro fakeram_256x128 + FIXED ( 101472 73680 ) N ;
    - g_ws\[0\].u_ws.g_256x128.u_macro fakeram_256x128 + FIXED ( 118192 73680 ) FN ;
    - g_ws\[1\].u_ws.g_256x128.u_macro fakeram_256x128 + FIXED ( 159936 73680 ) N ;
    - g_ws\[2\].u_ws.g_256x128.u_macro fakeram_256x128 + FIXED ( 176656 73680 ) FN ;
    - u_line128.g_128x64.u_macro fakeregfile_128x64 + FIXED ( 78720 21600 ) N ;
    - u_line32.g_32x46.u_macro fakeregfile_32x46 + FIXED ( 135456 38400 ) N ;
    - u_line64.g_64x64.u_macro fakeregfile_64x64 + FIXED ( 107088 27168 ) N ;
    - u_spectra.g_64x256.u_macro fakeram7_64x256 + FIXED ( 159936 2160 ) N ;
    - u_uplink.g_256x64.u_macro fakeram_256x64 + FIXED ( 217424 2160 ) N ;
    - PHY_EDGE_ROW_0_1_Left_2175 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
END COMPONENTS
PINS 176 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 118140 42 ) N ;
    - dl_tdata[0] + NET dl_tdata[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 63036 ) N ;
    - dl_tdata[10] + NET dl_tdata[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 63996 ) N ;
    - dl_tdata[11] + NET dl_tdata[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 64092 ) N ;
    - dl_tdata[12] + NET dl_tdata[12] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 64188 ) N ;
    - dl_tdata[13] + NET dl_tdata[13] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 64284 ) N ;
    - dl_tdata[14] + NET dl_tdata[14] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 64380 ) N ;
    - dl_tdata[15] + NET dl_tdata[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 64476 ) N ;
    - dl_tdata[16] + NET dl_tdata[16] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 64572 ) N ;
    - dl_tdata[17] + NET dl_tdata[17] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 64668 ) N ;
    - dl_tdata[18] + NET dl_tdata[18] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 64764 ) N ;
    - dl_tdata[19] + NET dl_tdata[19] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 64860 ) N ;
    - dl_tdata[1] + NET dl_tdata[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 63132 ) N ;
    - dl_tdata[20] + NET dl_tdata[20] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 64956 ) N ;
    - dl_tdata[21] + NET dl_tdata[21] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 65052 ) N ;
    - dl_tdata[22] + NET dl_tdata[22] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 65148 ) N ;
    - dl_tdata[23] + NET dl_tdata[23] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 65244 ) N ;
    - dl_tdata[24] + NET dl_tdata[24] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 65340 ) N ;
    - dl_tdata[25] + NET dl_tdata[25] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 65436 ) N ;
    - dl_tdata[26] + NET dl_tdata[26] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 65532 ) N ;
    - dl_tdata[27] + NET dl_tdata[27] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 65628 ) N ;
    - dl_tdata[28] + NET dl_tdata[28] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 65724 ) N ;
    - dl_tdata[29] + NET dl_tdata[29] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 65820 ) N ;
    - dl_tdata[2] + NET dl_tdata[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 63228 ) N ;
    - dl_tdata[30] + NET dl_tdata[30] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 65916 ) N ;
    - dl_tdata[31] + NET dl_tdata[31] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 66012 ) N ;
    - dl_tdata[32] + NET dl_tdata[32] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 66108 ) N ;
    - dl_tdata[33] + NET dl_tdata[33] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 66204 ) N ;
    - dl_tdata[34] + NET dl_tdata[34] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 66300 ) N ;
    - dl_tdata[35] + NET dl_tdata[35] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 66396 ) N ;
    - dl_tdata[36] + NET dl_tdata[36] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 66492 ) N ;
    - dl_tdata[37] + NET dl_tdata[37] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 66588 ) N ;
    - dl_tdata[38] + NET dl_tdata[38] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 66684 ) N ;
    - dl_tdata[39] + NET dl_tdata[39] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 66780 ) N ;
    - dl_tdata[3] + NET dl_tdata[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 63324 ) N ;
    - dl_tdata[40] + NET dl_tdata[40] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 66876 ) N ;
    - dl_tdata[41] + NET dl_tdata[41] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 66972 ) N ;
    - dl_tdata[42] + NET dl_tdata[42] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 67068 ) N ;
    - dl_tdata[43] + NET dl_tdata[43] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 67164 ) N ;
    - dl_tdata[44] + NET dl_tdata[44] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 67260 ) N ;
    - dl_tdata[45] + NET dl_tdata[45] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 67356 ) N ;
    - dl_tdata[46] + NET dl_tdata[46] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 67452 ) N ;
    - dl_tdata[47] + NET dl_tdata[47] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 67548 ) N ;
    - dl_tdata[48] + NET dl_tdata[48] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 67644 ) N ;
    - dl_tdata[49] + NET dl_tdata[49] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 67740 ) N ;
    - dl_tdata[4] + NET dl_tdata[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 63420 ) N ;
    - dl_tdata[50] + NET dl_tdata[50] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 67836 ) N ;
    - dl_tdata[51] + NET dl_tdata[51] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 67932 ) N ;
    - dl_tdata[52] + NET dl_tdata[52] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 68028 ) N ;
    - dl_tdata[53] + NET dl_tdata[53] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 68124 ) N ;
    - dl_tdata[54] + NET dl_tdata[54] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 68220 ) N ;
    - dl_tdata[55] + NET dl_tdata[55] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 68316 ) N ;
    - dl_tdata[56] + NET dl_tdata[56] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 68412 ) N ;
    - dl_tdata[57] + NET dl_tdata[57] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 68508 ) N ;
    - dl_tdata[58] + NET dl_tdata[58] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 68604 ) N ;
    - dl_tdata[59] + NET dl_tdata[59] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 68700 ) N ;
    - dl_tdata[5] + NET dl_tdata[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 63612 ) N ;
    - dl_tdata[60] + NET dl_tdata[60] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 68796 ) N ;
    - dl_tdata[61] + NET dl_tdata[61] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 68892 ) N ;
    - dl_tdata[62] + NET dl_tdata[62] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 68988 ) N ;
    - dl_tdata[63] + NET dl_tdata[63] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 69084 ) N ;
    - dl_tdata[6] + NET dl_tdata[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 63516 ) N ;
    - dl_tdata[7] + NET dl_tdata[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 63708 ) N ;
    - dl_tdata[8] + NET dl_tdata[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 63804 ) N ;
    - dl_tdata[9] + NET dl_tdata[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 63900 ) N ;
    - dl_tready + NET dl_tready + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 69372 ) N ;
    - dl_tuser + NET dl_tuser + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 69180 ) N ;
    - dl_tvalid + NET dl_tvalid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 69276 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 115980 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 116172 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 8412 42 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 153420 42 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 167916 42 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 182412 42 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 196908 42 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 211404 42 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 225900 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 22908 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 37404 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 51900 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 66396 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 80892 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 95388 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 109884 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 124380 42 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 138924 42 ) N ;
    - scan_out[0] + NET _001653_ + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 10428 42 ) N ;
    - scan_out[10] + NET _003614_ + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 155388 42 ) N ;
    - scan_out[11] + NET _003621_ + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 169884 42 ) N ;
    - scan_out[12] + NET _007857_ + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 184380 42 ) N ;
    - scan_out[13] + NET _000941_ + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 198876 42 ) N ;
    - scan_out[14] + NET _001004_ + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 213372 42 ) N ;
    - scan_out[15] + NET _000321_ + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 227916 42 ) N ;
    - scan_out[1] + NET _001661_ + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 24924 42 ) N ;
    - scan_out[2] + NET _001666_ + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 39420 42 ) N ;
    - scan_out[3] + NET _002254_ + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 53916 42 ) N ;
    - scan_out[4] + NET _001488_ + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 68412 42 ) N ;
    - scan_out[5] + NET _001198_ + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 82908 42 ) N ;
    - scan_out[6] + NET _001108_ + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 97404 42 ) N ;
    - scan_out[7] + NET _001076_ + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 111900 42 ) N ;
    - scan_out[8] + NET _008667_ + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 126396 42 ) N ;
    - scan_out[9] + NET _000930_ + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 140892 42 ) N ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 120252 42 ) N ;
    - tdi + NET tdi + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 120444 42 ) N ;
    - tdo + NET tdo + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 120540 42 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 116076 42 ) N ;
    - tms + NET tms + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 120348 42 ) N ;
    - trst_n + NET trst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 120156 42 ) N ;
    - ul_in_tdata[0] + NET ul_in_tdata[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 48492 ) N ;
    - ul_in_tdata[10] + NET ul_in_tdata[10] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 49452 ) N ;
    - ul_in_tdata[11] + NET ul_in_tdata[11] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 49548 ) N ;
    - ul_in_tdata[12] + NET ul_in_tdata[12] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 49644 ) N ;
    - ul_in_tdata[13] + NET ul_in_tdata[13] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 49740 ) N ;
    - ul_in_tdata[14] + NET ul_in_tdata[14] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 49836 ) N ;
    - ul_in_tdata[15] + NET ul_in_tdata[15] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 49932 ) N ;
    - ul_in_tdata[16] + NET ul_in_tdata[16] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 50028 ) N ;
    - ul_in_tdata[17] + NET ul_in_tdata[17] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 50124 ) N ;
    - ul_in_tdata[18] + NET ul_in_tdata[18] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 50220 ) N ;
    - ul_in_tdata[19] + NET ul_in_tdata[19] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 50316 ) N ;
    - ul_in_tdata[1] + NET ul_in_tdata[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 48588 ) N ;
    - ul_in_tdata[20] + NET ul_in_tdata[20] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 50412 ) N ;
    - ul_in_tdata[21] + NET ul_in_tdata[21] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 50508 ) N ;
    - ul_in_tdata[22] + NET ul_in_tdata[22] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 50604 ) N ;
    - ul_in_tdata[23] + NET ul_in_tdata[23] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 50700 ) N ;
    - ul_in_tdata[24] + NET ul_in_tdata[24] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 50796 ) N ;
    - ul_in_tdata[25] + NET ul_in_tdata[25] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 50892 ) N ;
    - ul_in_tdata[26] + NET ul_in_tdata[26] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 50988 ) N ;
    - ul_in_tdata[27] + NET ul_in_tdata[27] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 51084 ) N ;
    - ul_in_tdata[28] + NET ul_in_tdata[28] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 51180 ) N ;
    - ul_in_tdata[29] + NET ul_in_tdata[29] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 51276 ) N ;
    - ul_in_tdata[2] + NET ul_in_tdata[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 48684 ) N ;
    - ul_in_tdata[30] + NET ul_in_tdata[30] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 51372 ) N ;
    - ul_in_tdata[31] + NET ul_in_tdata[31] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 51468 ) N ;
    - ul_in_tdata[3] + NET ul_in_tdata[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 48780 ) N ;
    - ul_in_tdata[4] + NET ul_in_tdata[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 48876 ) N ;
    - ul_in_tdata[5] + NET ul_in_tdata[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 48972 ) N ;
    - ul_in_tdata[6] + NET ul_in_tdata[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 49068 ) N ;
    - ul_in_tdata[7] + NET ul_in_tdata[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 49164 ) N ;
    - ul_in_tdata[8] + NET ul_in_tdata[8] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 49260 ) N ;
    - ul_in_tdata[9] + NET ul_in_tdata[9] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 49356 ) N ;
    - ul_in_tready + NET ul_in_tready + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 51660 ) N ;
    - ul_in_tvalid + NET ul_in_tvalid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 51564 ) N ;
    - ul_out_tdata[0] + NET ul_out_tdata[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 53676 ) N ;
    - ul_out_tdata[10] + NET ul_out_tdata[10] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 54636 ) N ;
    - ul_out_tdata[11] + NET ul_out_tdata[11] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 54732 ) N ;
    - ul_out_tdata[12] + NET ul_out_tdata[12] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 54828 ) N ;
    - ul_out_tdata[13] + NET ul_out_tdata[13] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 54924 ) N ;
    - ul_out_tdata[14] + NET ul_out_tdata[14] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 55020 ) N ;
    - ul_out_tdata[15] + NET ul_out_tdata[15] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 55116 ) N ;
    - ul_out_tdata[16] + NET ul_out_tdata[16] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 55212 ) N ;
    - ul_out_tdata[17] + NET ul_out_tdata[17] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 55308 ) N ;
    - ul_out_tdata[18] + NET ul_out_tdata[18] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 55404 ) N ;
    - ul_out_tdata[19] + NET ul_out_tdata[19] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 55500 ) N ;
    - ul_out_tdata[1] + NET ul_out_tdata[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 53772 ) N ;
    - ul_out_tdata[20] + NET ul_out_tdata[20] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 55596 ) N ;
    - ul_out_tdata[21] + NET ul_out_tdata[21] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 55692 ) N ;
    - ul_out_tdata[22] + NET ul_out_tdata[22] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 55788 ) N ;
    - ul_out_tdata[23] + NET ul_out_tdata[23] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 55884 ) N ;
    - ul_out_tdata[24] + NET ul_out_tdata[24] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 55980 ) N ;
    - ul_out_tdata[25] + NET ul_out_tdata[25] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 56076 ) N ;
    - ul_out_tdata[26] + NET ul_out_tdata[26] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 56172 ) N ;
    - ul_out_tdata[27] + NET ul_out_tdata[27] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 56268 ) N ;
    - ul_out_tdata[28] + NET ul_out_tdata[28] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 56364 ) N ;
    - ul_out_tdata[29] + NET ul_out_tdata[29] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 56460 ) N ;
    - ul_out_tdata[2] + NET ul_out_tdata[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 53868 ) N ;
    - ul_out_tdata[30] + NET ul_out_tdata[30] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 56556 ) N ;
    - ul_out_tdata[31] + NET ul_out_tdata[31] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 56652 ) N ;
    - ul_out_tdata[3] + NET ul_out_tdata[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 53964 ) N ;
    - ul_out_tdata[4] + NET ul_out_tdata[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 54060 ) N ;
    - ul_out_tdata[5] + NET ul_out_tdata[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 54156 ) N ;
    - ul_out_tdata[6] + NET ul_out_tdata[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 54252 ) N ;
    - ul_out_tdata[7] + NET ul_out_tdata[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 54348 ) N ;
    - ul_out_tdata[8] + NET ul_out_tdata[8] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 54444 ) N ;
    - ul_out_tdata[9] + NET ul_out_tdata[9] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 54540 ) N ;
    - ul_out_tuser + NET ul_out_tuser + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 56748 ) N ;
    - ul_out_tvalid + NET ul_out_tvalid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 236262 56844 ) N ;
END PINS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pimc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 236304 159840 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4296 BY 1 STEP 54 0 ;
ROW ROW_575 asap7sc7p5t 2160 157410 FS DO 4296 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - block_0 fakeram_256x128 ;
    - block_1 fakeram_256x128 ;
    - block_2 fakeram_256x128 ;
    - block_3 fakeram_256x128 ;
    - block_4 fakeram_256x128 ;
    - block_5 fakeram_256x128 ;
    - block_6 fakeram7_64x256 ;
    - block_7 fakeram_256x64 ;
    - block_8 fakeregfile_128x64 ;
    - block_9 fakeregfile_64x64 ;
    - block_10 fakeregfile_32x46 ;
    - block_11 fakeram_256x128 ;
    - block_12 fakeram_256x128 ;
    - block_13 fakeram_256x128 ;
    - block_14 fakeram_256x128 ;
    - block_15 fakeram_256x128 ;
    - block_16 fakeregfile_128x64 ;
    - block_17 fakeregfile_64x64 ;
END COMPONENTS
END DESIGN

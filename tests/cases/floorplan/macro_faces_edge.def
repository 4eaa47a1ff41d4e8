VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 339120 88020 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 6200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 6200 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_ost_bank0 fakeram_256x64 + FIRM ( 19448 2160 ) N ;
    - u_ost_bank1 fakeram_256x64 + FIRM ( 48240 2160 ) FN + HALO 2160 2160 2160 2160 ;
END COMPONENTS
PINS 2 ;
    - lp_req_valid + NET lp_req_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -120 ) ( 12 120 )
      + PLACED ( 150000 120 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -120 ) ( 12 120 )
      + PLACED ( 170076 87900 ) S ;
END PINS
END DESIGN

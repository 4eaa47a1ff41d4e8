VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 339120 88020 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 331560 85590 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - g_link\[0\].u_rx_link.u_buffer.u_word0.u_macro fakeregfile_64x64 + FIXED ( 72880 2160 ) FN + HALO 2160 2160 2160 2160 ;
    - g_link\[0\].u_rx_link.u_buffer.u_word1.u_macro fakeregfile_64x64 + FIXED ( 112320 2160 ) N + HALO 2160 2160 2160 2160 ;
    - u_core.u_ost.g_bank\[0\].u_word_a.u_macro fakeram_256x64 + FIXED ( 90728 43200 ) FN + HALO 2160 2160 2160 2160 ;
    - u_core.u_ost.g_bank\[0\].u_word_b.u_macro fakeram_256x64 + FIXED ( 119520 43200 ) N + HALO 2160 2160 2160 2160 ;
END COMPONENTS
END DESIGN

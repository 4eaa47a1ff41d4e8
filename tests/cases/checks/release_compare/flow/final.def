VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 339120 88020 ) ;
COMPONENTS 9 ;
    - clkbuf_0_clk_core BUFx4_ASAP7_75t_R + PLACED ( 170000 40230 ) N ;
    - u_reset.u_core_mux.u_mux AO22x2_ASAP7_75t_R + PLACED ( 173178 40230 ) FS ;
    - clkbuf_1_0__f_clk_core BUFx4_ASAP7_75t_R + PLACED ( 120000 60000 ) N ;
    - u_core.u_ost.g_bank\[0\].u_word_a.u_gate.u_icg ICGx3_ASAP7_75t_SL + PLACED ( 90000 60210 ) N ;
    - u_core.u_ost.g_bank\[0\].u_word_a.u_macro fakeram_256x64 + FIXED ( 90728 43200 ) FN + HALO 2160 2160 2160 2160 ;
    - u_core.u_issue.issue_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 110000 60210 ) N ;
    - u_core.u_rob.stage_valid$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 112000 60210 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2268 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE CLOCK ;
    - clknet_0_clk_core ( clkbuf_0_clk_core Y ) ( u_reset.u_core_mux.u_mux A1 ) + USE CLOCK ;
    - u_reset.clk_core_g ( u_reset.u_core_mux.u_mux Y ) ( clkbuf_1_0__f_clk_core A ) + USE CLOCK ;
    - clknet_1_0__leaf_clk_core ( clkbuf_1_0__f_clk_core Y ) ( u_core.u_ost.g_bank\[0\].u_word_a.u_gate.u_icg CLK )
      ( u_core.u_issue.issue_valid$_DFF_P_ CLK ) ( u_core.u_rob.stage_valid$_DFF_P_ CLK ) + USE CLOCK ;
    - u_core.u_ost.g_bank\[0\].u_word_a.memory_clock ( u_core.u_ost.g_bank\[0\].u_word_a.u_gate.u_icg GCLK )
      ( u_core.u_ost.g_bank\[0\].u_word_a.u_macro clk ) + USE CLOCK ;
    - u_core.issue_valid ( u_core.u_issue.issue_valid$_DFF_P_ QN ) ( u_core.u_ost.g_bank\[0\].u_word_a.u_macro ce_in )
      ( u_core.u_rob.stage_valid$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN

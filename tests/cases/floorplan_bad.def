VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN moorcroft_dfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2801280 2971080 ) ;
ROW ROW_0 CoreSite 400320 400680 N DO 4168 BY 1 STEP 480 0 ;
ROW ROW_572 CoreSite 400320 2566620 FS DO 4168 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_core.g_fb\[0\].u_slice.u_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 400320 1508220 ) S ;
    - u_core.u_regs.state\[0\]$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 600000 1200420 ) N ;
    - u_core.u_regs.state\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 613440 1200420 ) N ;
    - u_core.u_spi.stray sg13g2_buf_1 + PLACED ( 2000160 2000340 ) N ;
    - u_pad_vdd_west_0 sg13g2_IOPadVdd + FIXED ( 2481000 2000000 ) W ;
    - u_pad_clk_core sg13g2_IOPadIn + FIXED ( 1000000 140000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -1500 ) ( 35000 1500 )
        + FIXED ( 1040000 141500 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN

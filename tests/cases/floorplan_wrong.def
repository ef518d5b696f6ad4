VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mci ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 3000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 3000 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_fetch_prev.u_row0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 700000 ) FS ;
    - u_fetch_next.u_row0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 100000 ) N ;
    - u_flop sg13g2_dfrbp_1 + PLACED ( 20000 11340 ) N ;
    - u_inverter sg13g2_inv_1 + PLACED ( 30000 290000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 750000 0 ) N ;
    - pix_valid + NET pix_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1500000 500000 ) W ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -10000 -4000 ) ( 10000 4000 )
        + FIXED ( 250000 996000 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL ;
    - pix_valid ( PIN pix_valid ) ( u_flop Q ) ( u_inverter A ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pirita_demod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1846560 1428840 ) ;
ROW ROW_0 CoreSite 10080 207000 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 700000 N DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 27 ;
    - g_worker\[0\].u_worker.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - g_worker\[1\].u_worker.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1052480 11340 ) FS ;
    - g_worker\[2\].u_worker.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1052480 1226160 ) FS ;
    - g_worker\[3\].u_worker.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 1226160 ) N ;
    - u_network.g_bank\[0\].u_bank.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 654000 550000 ) FS ;
    - u_network.g_bank\[1\].u_bank.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 950800 550000 ) FS ;
    - u_network.g_bank\[2\].u_bank.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 950800 768780 ) N ;
    - u_network.g_bank\[3\].u_bank.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 654000 768780 ) N ;
    - u_gate sg13g2_slgcp_1 + PLACED ( 900000 700000 ) N ;
    - u_tie sg13g2_tielo + PLACED ( 910000 700000 ) N ;
    - u_plain sg13g2_dfrbpq_1 + PLACED ( 920000 700000 ) N ;
    - f0 sg13g2_sdfrbpq_1 + PLACED ( 100000 700000 ) N ;
    - f1 sg13g2_sdfrbpq_1 + PLACED ( 115000 700000 ) N ;
    - f2 sg13g2_sdfrbpq_1 + PLACED ( 130000 700000 ) N ;
    - f3 sg13g2_sdfrbpq_1 + PLACED ( 145000 700000 ) N ;
    - f4 sg13g2_sdfrbpq_1 + PLACED ( 160000 700000 ) N ;
    - f5 sg13g2_sdfrbpq_1 + PLACED ( 175000 700000 ) N ;
    - f6 sg13g2_sdfrbpq_1 + PLACED ( 190000 700000 ) N ;
    - f7 sg13g2_sdfrbpq_1 + PLACED ( 205000 700000 ) N ;
    - f8 sg13g2_sdfrbpq_1 + PLACED ( 220000 700000 ) N ;
    - f9 sg13g2_sdfrbpq_1 + PLACED ( 235000 700000 ) N ;
    - f10 sg13g2_sdfrbpq_1 + PLACED ( 250000 700000 ) N ;
    - f11 sg13g2_sdfrbpq_1 + PLACED ( 265000 700000 ) N ;
    - f12 sg13g2_sdfrbpq_1 + PLACED ( 280000 700000 ) N ;
    - f13 sg13g2_sdfrbpq_1 + PLACED ( 295000 700000 ) N ;
    - f14 sg13g2_sdfrbpq_1 + PLACED ( 310000 700000 ) N ;
    - f15 sg13g2_sdfrbpq_1 + PLACED ( 325000 700000 ) N ;
END COMPONENTS
PINS 19 ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -360 ) ( 100 360 )
        + PLACED ( 360 714000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 923040 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 925920 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900000 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 940000 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 902880 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 942880 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 905760 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 945760 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 908640 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 948640 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 911520 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 951520 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 914400 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 954400 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 917280 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 957280 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 920160 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 960160 360 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 100000 20000 ) ( 100000 1400000 ) ;
END SPECIALNETS
NETS 27 ;
    - clk ( PIN clk ) ( u_gate CLK ) ( u_plain CLK ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( f3 CLK ) ( f4 CLK ) ( f5 CLK ) ( f6 CLK ) ( f7 CLK ) ( f8 CLK ) ( f9 CLK ) ( f10 CLK ) ( f11 CLK ) ( f12 CLK ) ( f13 CLK ) ( f14 CLK ) ( f15 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0 SCE ) ( f1 SCE ) ( f2 SCE ) ( f3 SCE ) ( f4 SCE ) ( f5 SCE ) ( f6 SCE ) ( f7 SCE ) ( f8 SCE ) ( f9 SCE ) ( f10 SCE ) ( f11 SCE ) ( f12 SCE ) ( f13 SCE ) ( f14 SCE ) ( f15 SCE ) + USE SIGNAL ;
    - tie_low ( u_tie L_LO ) ( u_gate SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SCD ) + USE SIGNAL ;
    - q0 ( f0 Q ) ( f1 SCD ) + USE SIGNAL ;
    - scan_out[0] ( f1 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f2 SCD ) + USE SIGNAL ;
    - q2 ( f2 Q ) ( f3 SCD ) + USE SIGNAL ;
    - scan_out[1] ( f3 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( f4 SCD ) + USE SIGNAL ;
    - q4 ( f4 Q ) ( f5 SCD ) + USE SIGNAL ;
    - scan_out[2] ( f5 Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - q6 ( f6 Q ) ( f7 SCD ) + USE SIGNAL ;
    - scan_out[3] ( f7 Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( f8 SCD ) + USE SIGNAL ;
    - q8 ( f8 Q ) ( f9 SCD ) + USE SIGNAL ;
    - scan_out[4] ( f9 Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( f10 SCD ) + USE SIGNAL ;
    - q10 ( f10 Q ) ( f11 SCD ) + USE SIGNAL ;
    - scan_out[5] ( f11 Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( f12 SCD ) + USE SIGNAL ;
    - q12 ( f12 Q ) ( f13 SCD ) + USE SIGNAL ;
    - scan_out[6] ( f13 Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( f14 SCD ) + USE SIGNAL ;
    - q14 ( f14 Q ) ( f15 SCD ) + USE SIGNAL ;
    - scan_out[7] ( f15 Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN

# placement of base.v with two spare clusters, c0 near the logic and c1 far from it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 800000 ) ;
COMPONENTS 62 ;
    - g1 sg13g2_nand2_1 + PLACED ( 40000 40000 ) N ;
    - g2 sg13g2_inv_1 + PLACED ( 44000 40000 ) N ;
    - g3 sg13g2_buf_1 + PLACED ( 48000 40000 ) N ;
    - g4 sg13g2_xor2_1 + PLACED ( 52000 40000 ) N ;
    - g5 sg13g2_or2_1 + PLACED ( 56000 40000 ) N ;
    - g6 sg13g2_nor2_1 + PLACED ( 60000 40000 ) N ;
    - g7 sg13g2_nand4_1 + PLACED ( 40000 80000 ) N ;
    - g8 sg13g2_nand4_1 + PLACED ( 46000 80000 ) N ;
    - g9 sg13g2_nand4_1 + PLACED ( 52000 80000 ) N ;
    - g10 sg13g2_nand4_1 + PLACED ( 58000 80000 ) N ;
    - g11 sg13g2_nor4_1 + PLACED ( 64000 80000 ) N ;
    - r1 sg13g2_sdfrbpq_1 + PLACED ( 80000 40000 ) N ;
    - r2 sg13g2_sdfrbpq_1 + PLACED ( 80000 48000 ) N ;
    - r3 sg13g2_sdfrbpq_1 + PLACED ( 80000 56000 ) N ;
    - r4 sg13g2_sdfrbpq_1 + PLACED ( 80000 64000 ) N ;
    - r5 sg13g2_sdfrbpq_1 + PLACED ( 80000 72000 ) N ;
    - spare_c0_tielo sg13g2_tielo + PLACED ( 100000 100000 ) N ;
    - spare_c0_tiehi sg13g2_tiehi + PLACED ( 102000 100000 ) N ;
    - spare_c0_nand2_1_0 sg13g2_nand2_1 + PLACED ( 104000 100000 ) N ;
    - spare_c0_nand2_1_1 sg13g2_nand2_1 + PLACED ( 108000 100000 ) N ;
    - spare_c0_nor2_1_0 sg13g2_nor2_1 + PLACED ( 112000 100000 ) N ;
    - spare_c0_nor2_1_1 sg13g2_nor2_1 + PLACED ( 116000 100000 ) N ;
    - spare_c0_inv_2_0 sg13g2_inv_2 + PLACED ( 120000 100000 ) N ;
    - spare_c0_inv_2_1 sg13g2_inv_2 + PLACED ( 124000 100000 ) N ;
    - spare_c0_buf_4_0 sg13g2_buf_4 + PLACED ( 104000 104000 ) N ;
    - spare_c0_buf_4_1 sg13g2_buf_4 + PLACED ( 108000 104000 ) N ;
    - spare_c0_mux2_1_0 sg13g2_mux2_1 + PLACED ( 112000 104000 ) N ;
    - spare_c0_mux2_1_1 sg13g2_mux2_1 + PLACED ( 116000 104000 ) N ;
    - spare_c0_nand3_1_0 sg13g2_nand3_1 + PLACED ( 120000 104000 ) N ;
    - spare_c0_nor3_1_0 sg13g2_nor3_1 + PLACED ( 124000 104000 ) N ;
    - spare_c0_a21oi_1_0 sg13g2_a21oi_1 + PLACED ( 104000 108000 ) N ;
    - spare_c0_o21ai_1_0 sg13g2_o21ai_1 + PLACED ( 108000 108000 ) N ;
    - spare_c0_xor2_1_0 sg13g2_xor2_1 + PLACED ( 112000 108000 ) N ;
    - spare_c0_xnor2_1_0 sg13g2_xnor2_1 + PLACED ( 116000 108000 ) N ;
    - spare_c0_dlygate4sd3_1_0 sg13g2_dlygate4sd3_1 + PLACED ( 120000 108000 ) N ;
    - spare_c0_sdfrbp_1_0 sg13g2_sdfrbp_1 + PLACED ( 124000 108000 ) N ;
    - spare_c0_sdfrbp_1_1 sg13g2_sdfrbp_1 + PLACED ( 104000 112000 ) N ;
    - spare_c0_antennanp_0 sg13g2_antennanp + PLACED ( 108000 112000 ) N ;
    - spare_c0_antennanp_1 sg13g2_antennanp + PLACED ( 112000 112000 ) N ;
    - spare_c1_tielo sg13g2_tielo + PLACED ( 700000 700000 ) N ;
    - spare_c1_tiehi sg13g2_tiehi + PLACED ( 702000 700000 ) N ;
    - spare_c1_nand2_1_0 sg13g2_nand2_1 + PLACED ( 704000 700000 ) N ;
    - spare_c1_nand2_1_1 sg13g2_nand2_1 + PLACED ( 708000 700000 ) N ;
    - spare_c1_nor2_1_0 sg13g2_nor2_1 + PLACED ( 712000 700000 ) N ;
    - spare_c1_nor2_1_1 sg13g2_nor2_1 + PLACED ( 716000 700000 ) N ;
    - spare_c1_inv_2_0 sg13g2_inv_2 + PLACED ( 720000 700000 ) N ;
    - spare_c1_inv_2_1 sg13g2_inv_2 + PLACED ( 724000 700000 ) N ;
    - spare_c1_buf_4_0 sg13g2_buf_4 + PLACED ( 704000 704000 ) N ;
    - spare_c1_buf_4_1 sg13g2_buf_4 + PLACED ( 708000 704000 ) N ;
    - spare_c1_mux2_1_0 sg13g2_mux2_1 + PLACED ( 712000 704000 ) N ;
    - spare_c1_mux2_1_1 sg13g2_mux2_1 + PLACED ( 716000 704000 ) N ;
    - spare_c1_nand3_1_0 sg13g2_nand3_1 + PLACED ( 720000 704000 ) N ;
    - spare_c1_nor3_1_0 sg13g2_nor3_1 + PLACED ( 724000 704000 ) N ;
    - spare_c1_a21oi_1_0 sg13g2_a21oi_1 + PLACED ( 704000 708000 ) N ;
    - spare_c1_o21ai_1_0 sg13g2_o21ai_1 + PLACED ( 708000 708000 ) N ;
    - spare_c1_xor2_1_0 sg13g2_xor2_1 + PLACED ( 712000 708000 ) N ;
    - spare_c1_xnor2_1_0 sg13g2_xnor2_1 + PLACED ( 716000 708000 ) N ;
    - spare_c1_dlygate4sd3_1_0 sg13g2_dlygate4sd3_1 + PLACED ( 720000 708000 ) N ;
    - spare_c1_sdfrbp_1_0 sg13g2_sdfrbp_1 + PLACED ( 724000 708000 ) N ;
    - spare_c1_sdfrbp_1_1 sg13g2_sdfrbp_1 + PLACED ( 704000 712000 ) N ;
    - spare_c1_antennanp_0 sg13g2_antennanp + PLACED ( 708000 712000 ) N ;
    - spare_c1_antennanp_1 sg13g2_antennanp + PLACED ( 712000 712000 ) N ;
END COMPONENTS
PINS 28 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 0 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 10000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 20000 0 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 30000 0 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 40000 0 ) N ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 50000 0 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 60000 0 ) N ;
    - x[0] + NET x[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 70000 0 ) N ;
    - x[1] + NET x[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 80000 0 ) N ;
    - x[2] + NET x[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 90000 0 ) N ;
    - x[3] + NET x[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 100000 0 ) N ;
    - x[4] + NET x[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 110000 0 ) N ;
    - x[5] + NET x[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 120000 0 ) N ;
    - x[6] + NET x[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 130000 0 ) N ;
    - x[7] + NET x[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 140000 0 ) N ;
    - x[8] + NET x[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 150000 0 ) N ;
    - x[9] + NET x[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 160000 0 ) N ;
    - x[10] + NET x[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 170000 0 ) N ;
    - x[11] + NET x[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 180000 0 ) N ;
    - x[12] + NET x[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 190000 0 ) N ;
    - x[13] + NET x[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 200000 0 ) N ;
    - x[14] + NET x[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 210000 0 ) N ;
    - x[15] + NET x[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 220000 0 ) N ;
    - q1 + NET q1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 230000 0 ) N ;
    - q2 + NET q2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 240000 0 ) N ;
    - q3 + NET q3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 250000 0 ) N ;
    - q4 + NET q4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 260000 0 ) N ;
    - q5 + NET q5 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 270000 0 ) N ;
END PINS
END DESIGN

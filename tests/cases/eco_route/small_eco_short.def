# Bad case of the spacing check of scripts/eco/route_check.py: the new Metal1 wire under u_b/A
# runs on into the cell's VSS pin.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 15120 ) ;
COMPONENTS 4 ;
    - u_drv sg13g2_buf_1 + PLACED ( 2400 3780 ) N ;
    - u_a sg13g2_inv_1 + PLACED ( 9600 3780 ) N ;
    - u_b sg13g2_inv_1 + PLACED ( 16800 3780 ) N ;
    - u_drv2 sg13g2_buf_1 + PLACED ( 24000 3780 ) N ;
END COMPONENTS
NETS 2 ;
    - n_a ( u_drv X ) ( u_a A ) ( u_b A ) + USE SIGNAL
      + ROUTED Metal2 ( 3840 6300 ) ( * 7560 )
      NEW Metal3 ( 3840 7560 ) ( 10080 * )
      NEW Metal2 ( 10080 5460 ) ( * 7560 )
      NEW Metal2 ( 3840 7560 ) Via2_YX
      NEW Metal2 ( 10080 7560 ) Via2_YX
      NEW Metal1 ( 3840 6300 ) Via1_YY
      NEW Metal1 ( 10080 5460 ) Via1_XY
      NEW Metal3 ( 10080 7560 ) ( 17280 * )
      NEW Metal2 ( 17280 5460 ) ( * 7560 )
      NEW Metal2 ( 17280 7560 ) Via2_YX
      NEW Metal1 ( 17280 5460 ) Via1_XY
      NEW Metal1 ( 17280 5460 ) ( * 4800 ) ;
    - n_b ( u_drv2 X ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bayonne_me ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 160000 ) ;
TRACKS X 16 DO 3750 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
    - u_pyramid.u_lb0.u_macro fakeram_256x128 + FIXED ( 23000 1104 ) FN ;
    - u_matcher_ctrl.u_rw0.u_macro fakeram_256x128 + FIXED ( 120000 74920 ) N ;
    - u_link_capture.lane0_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 21060 ) N ;
    - spare_0_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 9000 21060 ) N ;
END COMPONENTS
PINS 3 ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -12 ) ( 18 12 )
        + PLACED ( 40 30000 ) N ;
    - link_lane0[0] + NET link_lane0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -12 ) ( 18 12 )
        + PLACED ( 40 21204 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -18 -12 ) ( 18 12 )
        + PLACED ( 200000 40 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 160000 ) ;
END BLOCKAGES
NETS 0 ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bayonne_me ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 204930 136620 ) ;
TRACKS X 16 DO 3202 STEP 64 LAYER M7 ;
COMPONENTS 3 ;
    - u_pyramid.u_lb2.u_macro fakeram_256x64 + FIXED ( 1080 92688 ) FN ;
    - u_pyramid.u_lb0.u_macro fakeram_256x64 + FIXED ( 25800 93264 ) S ;
    - u_link_capture.lane0_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2214 21060 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 83928 42 ) N ;
END PINS
BLOCKAGES 0 ;
END BLOCKAGES
NETS 0 ;
END NETS
END DESIGN

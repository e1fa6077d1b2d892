VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 22000 44000 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
VIAS 1 ;
    - via2_3_rule + VIARULE M3_M2widePWR0p936 + CUTSIZE 18 18 + LAYERS M2 V2 M3 + CUTSPACING 18 18 + ENCLOSURE 0 0 0 0 + ROWCOL 1 2 ;
END VIAS
COMPONENTS 3 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_b INVx1_OTHER_75t_R + PLACED ( 1620 1080 ) N ;
    - u_ram fakeram_256x64 + FIXED ( 4000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -12 ) ( 50 12 )
        + PLACED ( 50 2500 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -50 -12 ) ( 50 12 )
        + PLACED ( 50 3000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M2 72 + SHAPE STRIPE ( 1000 8000 ) ( 3000 8000 )
      NEW M2 0 + SHAPE STRIPE ( 2000 8000 ) via2_3_rule
      NEW M3 72 + SHAPE STRIPE ( 2000 8000 ) ( 2000 9000 ) ;
END SPECIALNETS
NETS 3 ;
    - data_in ( PIN data_in ) ( u_a A ) + USE SIGNAL
      + ROUTED M4 ( 50 2500 ) ( 1107 * ) VIA34
      NEW M3 ( 1107 2500 ) ( * 1250 ) VIA23
      NEW M2 ( 1107 1250 ) VIA12 ;
    - link ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1215 1215 ) VIA12 ( 1647 * ) VIA12 ;
    - data_out ( PIN data_out ) ( u_b Y ) + USE SIGNAL
      + ROUTED M2 ( 1755 1300 ) VIA12 ( 2000 * ) VIA23
      NEW M3 ( 2000 1300 ) ( * 3000 ) VIA34
      NEW M4 ( 2000 3000 ) ( 50 * ) ;
END NETS
END DESIGN

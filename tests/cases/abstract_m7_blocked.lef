VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bayonne_me
  FOREIGN bayonne_me 0 0 ;
  CLASS BLOCK ;
  SIZE 250.83 BY 167.94 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  120.024 0 120.048 0.084 ;
    END
  END clk_core
  OBS
    LAYER M1 ;
     RECT  0 0 250.83 167.94 ;
    LAYER M2 ;
     RECT  0 0 250.83 167.94 ;
    LAYER M3 ;
     RECT  0 0 250.83 167.94 ;
    LAYER M4 ;
     RECT  0 0 250.83 167.94 ;
    LAYER M5 ;
     RECT  0 0 250.83 167.94 ;
    LAYER M6 ;
     RECT  0 0 250.83 167.94 ;
    LAYER M7 ;
     RECT  0 0 250.83 167.94 ;
  END
END bayonne_me

END LIBRARY

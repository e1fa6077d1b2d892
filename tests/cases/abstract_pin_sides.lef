VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bayonne_me
  FOREIGN bayonne_me 0 0 ;
  CLASS BLOCK ;
  SIZE 245.592 BY 164.43 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  98.88 164.346 98.904 164.43 ;
    END
  END clk_core
  PIN link_lane0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.18 0.084 21.204 ;
    END
  END link_lane0[0]
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  120.0 80.0 120.084 80.024 ;
    END
  END res_valid
END bayonne_me

END LIBRARY

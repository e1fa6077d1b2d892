# Bad case for the pin order check: ahb_hsel and ahb_hready swapped, res_valid on the north edge, every other pin left out.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bayonne_me
  FOREIGN bayonne_me 0 0 ;
  CLASS BLOCK ;
  SIZE 215.46 BY 143.64 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.5 0 96.524 0.084 ;
    END
  END clk_core
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137 0 137.024 0.084 ;
    END
  END ahb_hsel
  PIN ahb_hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.096 0 137.12 0.084 ;
    END
  END ahb_hready
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  120 143.556 120.084 143.64 ;
    END
  END res_valid
END bayonne_me

END LIBRARY

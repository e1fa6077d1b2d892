# Bad case for the pin check: ahb_hsel moved by 96 nm, an extra pin irq_spare, and every other pin left out.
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
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.448 0 98.472 0.084 ;
    END
  END clk_core
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.84 0 153.864 0.084 ;
    END
  END ahb_hsel
  PIN irq_spare
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.24 0 156.264 0.084 ;
    END
  END irq_spare
END bayonne_me

END LIBRARY

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cld_chip
  FOREIGN cld_chip 0 0 ;
  CLASS BLOCK ;
  SIZE 2000 BY 2000 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 353 140 423 ;
    END
  END core_clk
  OBS
    LAYER Metal1 ;
     RECT  350 350 1650 1650 ;
  END
END cld_chip

END LIBRARY

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cld_chip
  FOREIGN cld_chip 0 0 ;
  CLASS BLOCK ;
  SIZE 2740 BY 2740 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  140 353 143 423 ;
    END
  END core_clk
  OBS
    LAYER Metal1 ;
     RECT  350 350 2390 2390 ;
  END
END cld_chip

END LIBRARY

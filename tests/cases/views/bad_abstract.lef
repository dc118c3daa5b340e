VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rdo_periphery
  CLASS BLOCK ;
  FOREIGN rdo_periphery 0 0 ;
  ORIGIN 0 0 ;
  SIZE 4608 BY 604.8 ;
  PIN busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1821.5 -0.5 1821.7 0.5 ;
    END
  END busy
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT  50.3 0 52.5 604.8 ;
    END
  END VDD
  OBS
      LAYER Metal2 ;
        RECT  0 2 4608 604.8 ;
  END
END rdo_periphery

END LIBRARY

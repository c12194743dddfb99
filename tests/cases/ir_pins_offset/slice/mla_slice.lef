VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mla_slice
  FOREIGN mla_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.0 7.856 19.0 8.144 ;
        RECT  1.0 3.356 19.0 3.644 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.0 4.856 19.0 5.144 ;
        RECT  1.0 1.856 19.0 2.144 ;
    END
  END VDD
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.0 9.0 0.024 9.1 ;
    END
  END clk
END mla_slice

END LIBRARY

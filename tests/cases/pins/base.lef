# Abstract of base.def as OpenROAD writes it, in the DEF's coordinates with SIZE at the die's upper-right corner
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pins_base
  FOREIGN pins_base 0 0 ;
  CLASS BLOCK ;
  SIZE 20.052 BY 10.16 ;
  PIN a_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.052 2.148 0.136 2.172 ;
    END
  END a_in[0]
  PIN a_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.052 4.148 0.136 4.172 ;
    END
  END a_in[1]
  PIN y_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.968 3.148 20.052 3.172 ;
    END
  END y_out
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.04 0.16 5.064 0.244 ;
    END
  END rst_n
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.04 10.076 3.064 10.16 ;
    END
  END irq
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.04 10.076 9.064 10.16 ;
    END
  END done
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.04 9.76 15.064 10.16 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  8.452 0.16 11.652 10.16 ;
    END
  END VDD
  OBS
    LAYER M4 ;
     RECT  0.052 0.16 20.052 10.16 ;
    LAYER M5 ;
     RECT  0.052 0.16 20.052 10.16 ;
  END
END pins_base
END LIBRARY

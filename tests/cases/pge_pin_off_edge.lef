# ---------------------------------------------------------------------------
# pge_pin_off_edge.lef : abstract with one north pin short of the edge
# ---------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pge
  FOREIGN pge 0 0 ;
  CLASS BLOCK ;
  SIZE 362.88 BY 103.68 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.384 0.084 42.408 ;
    END
  END clk
  PIN emu0_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.992 103.476 155.016 103.56 ;
    END
  END emu0_addr[0]
  PIN emu0_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.896 103.596 154.92 103.68 ;
    END
  END emu0_addr[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  9.96 2.151 11.56 101.529 ;
        RECT  31.56 2.151 33.16 101.529 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  7.36 2.151 8.96 101.529 ;
        RECT  28.96 2.151 30.56 101.529 ;
    END
  END VSS
END pge

END LIBRARY

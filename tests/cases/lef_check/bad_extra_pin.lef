# Written for the LEF check: pin irq, which the file lacks
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO vouzela_fw
  FOREIGN vouzela_fw 0 0 ;
  CLASS BLOCK ;
  SIZE 30 BY 10 ;
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2 0 2.024 0.48 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tkeep[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.48 0 2.504 0.48 ;
    END
  END s_axis_tkeep[0]
  PIN m_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.96 0 2.984 0.48 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tkeep[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.44 0 3.464 0.48 ;
    END
  END m_axis_tkeep[0]
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14 9.52 14.024 10 ;
    END
  END apb_psel
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.48 9.52 14.504 10 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.96 9.52 14.984 10 ;
    END
  END rst_n
  PIN irq
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.44 9.52 15.464 10 ;
    END
  END irq
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  5.128 0 5.672 0.544 ;
    END
    PORT
      LAYER M7 ;
        RECT  5.128 9.456 5.672 10 ;
    END
    PORT
      LAYER M7 ;
        RECT  17.128 0 17.672 0.544 ;
    END
    PORT
      LAYER M7 ;
        RECT  17.128 9.456 17.672 10 ;
    END
    PORT
      LAYER M7 ;
        RECT  29.128 0 29.672 0.544 ;
    END
    PORT
      LAYER M7 ;
        RECT  29.128 9.456 29.672 10 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  6.328 0 6.872 0.544 ;
    END
    PORT
      LAYER M7 ;
        RECT  6.328 9.456 6.872 10 ;
    END
    PORT
      LAYER M7 ;
        RECT  18.328 0 18.872 0.544 ;
    END
    PORT
      LAYER M7 ;
        RECT  18.328 9.456 18.872 10 ;
    END
  END VSS
  OBS
    LAYER RVTN ;
     RECT  0 0 30 10 ;
    LAYER M1 ;
     RECT  0 0 30 10 ;
    LAYER M2 ;
     RECT  0 0 30 10 ;
    LAYER M3 ;
     RECT  0 0 30 10 ;
    LAYER M4 ;
     RECT  0 0 30 10 ;
    LAYER M5 ;
     RECT  0 0 30 10 ;
    LAYER M6 ;
     RECT  0 0 30 10 ;
    LAYER M7 ;
     RECT  0 0 30 10 ;
    VIA 10 5 VIA67 ;
  END
END vouzela_fw
END LIBRARY

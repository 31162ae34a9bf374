# Written for the LEF check: the layer stack of the kit cut to M7, with
# no rules, and its M6 to M7 via.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER LVTN
  TYPE IMPLANT ;
END LVTN

LAYER LVTP
  TYPE IMPLANT ;
END LVTP

LAYER RVTN
  TYPE IMPLANT ;
END RVTN

LAYER RVTP
  TYPE IMPLANT ;
END RVTP

LAYER V0
  TYPE CUT ;
END V0

LAYER M1
  TYPE ROUTING ;
END M1

LAYER V1
  TYPE CUT ;
END V1

LAYER M2
  TYPE ROUTING ;
END M2

LAYER V2
  TYPE CUT ;
END V2

LAYER M3
  TYPE ROUTING ;
END M3

LAYER V3
  TYPE CUT ;
END V3

LAYER M4
  TYPE ROUTING ;
END M4

LAYER V4
  TYPE CUT ;
END V4

LAYER M5
  TYPE ROUTING ;
END M5

LAYER V5
  TYPE CUT ;
END V5

LAYER M6
  TYPE ROUTING ;
END M6

LAYER V6
  TYPE CUT ;
END V6

LAYER M7
  TYPE ROUTING ;
END M7

VIA VIA67 DEFAULT
  LAYER M6 ;
    RECT -0.027 -0.016 0.027 0.016 ;
  LAYER V6 ;
    RECT -0.016 -0.016 0.016 0.016 ;
  LAYER M7 ;
    RECT -0.016 -0.027 0.016 0.027 ;
END VIA67

END LIBRARY

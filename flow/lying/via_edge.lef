# The kit's V4 cut with the kit's M5 landing and an M4 shape as wide as the cut: it encloses
# the cut by 11 nm along the pin's depth, as the LEF's V4 enclosure allows, and runs on
# outside the macro to the M4 minimum area. _S is for pins on a south edge, _N a north one.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
VIA VIA45_EDGE_S
  LAYER M4 ;
    RECT -0.012 -0.072 0.012 0.023 ;
  LAYER V4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M5 ;
    RECT -0.012 -0.023 0.012 0.023 ;
END VIA45_EDGE_S
VIA VIA45_EDGE_N
  LAYER M4 ;
    RECT -0.012 -0.023 0.012 0.072 ;
  LAYER V4 ;
    RECT -0.012 -0.012 0.012 0.012 ;
  LAYER M5 ;
    RECT -0.012 -0.023 0.012 0.023 ;
END VIA45_EDGE_N
END LIBRARY

# The project's own M4-M5 vias for the pins of lying macros, read by read_rule_lef; no kit
# file is changed. Each is the kit's single V4 cut (CUTCLASS Vx, 24 x 24 nm) with the kit's
# M5 landing (VIA45), and an M4 shape as wide as the cut (24 nm, the width of a macro pin)
# that encloses the cut by 11 nm on its two sides across the edge (LEF58_ENCLOSURE of V4:
# 0.011 on two opposite sides) and runs on outside the macro to the M4 minimum area
# (AREA 0.002: 24 x 95 nm). VIA45_EDGE_S is for pins on a macro's south edge (the M4 runs on
# to the south), VIA45_EDGE_N for the north edge.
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

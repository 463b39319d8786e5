# ============================================================================
# hier_m7_placed.def : placed tile without wires
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hier_m7_placed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5120 2000 ) ;
TRACKS X 80 DO 20 STEP 256 LAYER M7 ;
TRACKS X 144 DO 20 STEP 256 LAYER M7 ;
TRACKS X 208 DO 19 STEP 256 LAYER M7 ;
TRACKS Y 16 DO 31 STEP 64 LAYER M7 ;
VIAS 1 ;
    - via6_7_32_288_4_1_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 0 11  + ROWCOL 4 1  ;
END VIAS
NONDEFAULTRULES 1 ;
    - clock_wide
      + LAYER M7 WIDTH 64 SPACING 64 ;
END NONDEFAULTRULES
COMPONENTS 0 ;
END COMPONENTS
PINS 2 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -100 ) ( 16 100 )
        + FIXED ( 336 1900 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -16 -1000 ) ( 16 1000 )
        + FIXED ( 272 1000 ) N ;
ENNETS 3 ;
    - data_in ( PIN data_in ) ;
    - row_req ( PIN row_req ) ;
    - core_clk ( PIN core_clk ) + USE CLOCK ;
wide ;
END NETS
END DESIGN

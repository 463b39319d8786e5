# ============================================================================
# hier_m7_routed.def : tile wires clear of the reserved M7 tracks
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hier_m7 ;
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
END PINS
NETS 3 ;
    - data_in ( PIN data_in )
      + ROUTED M7 ( 336 1900 ) ( * 600 )
      NEW M7 ( 336 600 ) via6_7_32_288_4_1_78_78
      NEW M6 ( 336 600 ) ( 1200 * ) ;
    - row_req ( PIN row_req )
      + ROUTED M6 ( 80 200 ) ( 2000 * ) VIA67 ( * 1400 )
      NEW M7 ( 2000 1400 ) ( * 1800 0 ) ;
    - core_clk ( PIN core_clk ) + USE CLOCK
      + ROUTED M7 ( 1232 100 ) ( * 1900 )
      NEW M7 ( 1232 1000 ) RECT ( -16 -40 16 40 )
      + NONDEFAULTRULE clock_wide ;
END NETS
END DESIGN

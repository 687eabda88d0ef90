VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 N DO 100 BY 1 STEP 54 0 ;
VIAS 2 ;
    - via6_7_small + VIARULE M7_M6widePWR1p152 + CUTSIZE 288 32  + LAYERS M6 V6 M7  + CUTSPACING 34 46  + ENCLOSURE 0 0 0 0  ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) ;
END VIAS
COMPONENTS 3 ;
    - u_part small_part + FIXED ( 4000 4000 ) N ;
    - top_cell BUFx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_part_1 TIELOx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -20 -800 ) ( 20 800 )
        + FIXED ( 8000 19000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M8 ( -20 -800 ) ( 20 800 )
        + FIXED ( 9000 19000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 5000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 8000 500 ) ( 8000 19500 )
      NEW M6 0 + SHAPE STRIPE ( 8000 9000 ) via6_7_small
      NEW M6 0 + SHAPE STRIPE ( 8000 2000 ) via6_7_small
      NEW M4 0 + SHAPE STRIPE ( 1500 2000 ) VIA45_1_2_58_58 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M7 288 + SHAPE STRIPE ( 9000 500 ) ( 9000 19500 )
      NEW M6 0 + SHAPE STRIPE ( 9000 10000 ) via6_7_small
      NEW M6 0 + SHAPE STRIPE ( 9000 2000 ) via6_7_small ;
END SPECIALNETS
NETS 1 ;
    - clk ( PIN clk ) ( u_part clk ) + USE SIGNAL ;
END NETS
END DESIGN

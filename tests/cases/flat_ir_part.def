VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - VIA45_1_2_58_58 + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( -12 -12 ) ( 12 12 ) ;
END VIAS
COMPONENTS 3 ;
    - u_core.reg\[0\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_core.u_ram small_ram + FIXED ( 3000 3000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 2000 1080 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 5000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 500 5000 ) ( 9500 5000 )
      NEW M4 0 + SHAPE STRIPE ( 3000 5000 ) VIA45_1_2_58_58
      NEW M1 18 + SHAPE FOLLOWPIN ( 500 1080 ) ( 9500 1080 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 500 6000 ) ( 9500 6000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 500 1350 ) ( 9500 * ) ;
END SPECIALNETS
NETS 1 ;
    - clk ( PIN clk ) ( u_core.reg\[0\] CLK ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 330 BY 60 STEP 54 270 ;
COMPONENTS 4 ;
    - u_ram small_ram + FIXED ( 12000 12000 ) FN ;
    - chain_a SDFHx1_ASAP7_75t_L + PLACED ( 3024 3030 ) N ;
    - chain_b SDFHx1_ASAP7_75t_L + PLACED ( 6048 3030 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 8046 3030 ) N ;
END COMPONENTS
PINS 6 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5004 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -19 ) ( 9 19 )
        + FIXED ( 5013 19 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 9996 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 19958 10140 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -9000 -144 ) ( 9000 144 )
        + FIXED ( 10000 7000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -9000 -144 ) ( 9000 144 )
        + FIXED ( 10000 8000 ) N ;
END PINS
NETS 5 ;
    - data_in ( PIN data_in ) ( chain_a D ) ( chain_b D ) + USE SIGNAL ;
    - data_out ( buffer_0 Y ) ( PIN data_out ) + USE SIGNAL ;
    - link ( chain_a QN ) ( chain_b SI ) ( buffer_0 A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_a SI ) + USE SIGNAL ;
    - tail ( chain_b QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN

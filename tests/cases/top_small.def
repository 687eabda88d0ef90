VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 100000 ) ( 50000 100000 ) ( 50000 50000 ) ( 100000 50000 ) ( 100000 0 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 1851 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_corner part_c + FIXED ( 15000 15000 ) N ;
    - u_west_inner part_w + FIXED ( 5000 55000 ) N ;
    - u_west_outer part_w + FIXED ( 5000 79000 ) N ;
    - u_south part_s + FIXED ( 55000 5000 ) N ;
    - u_ram small_ram + FIXED ( 2000 2000 ) FN ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) N ;
    - gate_0 NAND2x1_ASAP7_75t_L + PLACED ( 10000 270 ) N ;
    - gate_1 INVx2_ASAP7_75t_SL + PLACED ( 11000 270 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 49858 60000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 70000 49858 ) N ;
    - data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 30000 ) N ;
    - data_out[0] + NET data_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 42 ) N ;
    - bus_in + NET bus_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 99958 ) N ;
END PINS
END DESIGN

VERSION 5.8 ;
DESIGN vt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_block0 vt_block + PLACED ( 0 270 ) N ;
    - u_block1 vt_block + PLACED ( 1000 270 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 2000 270 ) N ;
    - gate_0 NAND2x1_ASAP7_75t_L + PLACED ( 3000 270 ) N ;
    - gate_1 INVx2_ASAP7_75t_L + PLACED ( 4000 270 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 5000 270 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DESIGN vt_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - gate_0 NAND2x1_ASAP7_75t_SL + PLACED ( 1000 270 ) N ;
    - gate_1 INVx2_ASAP7_75t_SL + PLACED ( 2000 270 ) N ;
    - gate_2 BUFx2_ASAP7_75t_L + PLACED ( 3000 270 ) N ;
    - gate_3 AND2x2_ASAP7_75t_L + PLACED ( 4000 270 ) N ;
END COMPONENTS
END DESIGN

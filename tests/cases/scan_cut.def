VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 10 ;
    - u_a.q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - scan_inv0 INVx1_ASAP7_75t_L + PLACED ( 1000 270 ) N ;
    - u_a.q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 270 ) N ;
    - u_a.q\[2\]$_DFF_P_ SDFHx2_ASAP7_75t_SL + PLACED ( 3000 270 ) N ;
    - scan_out_buffer0 BUFx2_ASAP7_75t_L + PLACED ( 4000 270 ) N ;
    - tie_low TIELOx1_ASAP7_75t_L + PLACED ( 5000 270 ) N ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 6000 270 ) N ;
    - u_b.q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 7000 270 ) N ;
    - u_b.q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8000 270 ) N ;
    - out_and AND2x2_ASAP7_75t_L + PLACED ( 9000 270 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( u_a.q\[0\]$_DFF_P_ CLK ) ( u_a.q\[1\]$_DFF_P_ CLK ) ( u_a.q\[2\]$_DFF_P_ CLK ) ( u_gate CLK ) + USE SIGNAL ;
    - d ( PIN d ) ( u_a.q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - gclk ( u_gate GCLK ) ( u_b.q\[0\]$_DFF_P_ CLK ) ( u_b.q\[1\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - low ( tie_low L ) ( u_gate ENA ) ( u_b.q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n0 ( u_a.q\[0\]$_DFF_P_ QN ) ( scan_inv0 A ) ( u_a.q\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - n1 ( scan_inv0 Y ) ( u_a.q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - n2 ( u_a.q\[1\]$_DFF_P_ QN ) ( u_a.q\[2\]$_DFF_P_ D ) ( u_a.q\[2\]$_DFF_P_ SI ) + USE SIGNAL ;
    - n3 ( u_a.q\[2\]$_DFF_P_ QN ) ( scan_out_buffer0 A ) ( out_and A ) + USE SIGNAL ;
    - n4 ( u_b.q\[0\]$_DFF_P_ QN ) ( u_b.q\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - q ( PIN q ) ( out_and Y ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_a.q\[0\]$_DFF_P_ SE ) ( u_a.q\[1\]$_DFF_P_ SE ) ( u_a.q\[2\]$_DFF_P_ SE ) ( u_gate SE ) ( u_b.q\[0\]$_DFF_P_ SE ) ( u_b.q\[1\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_a.q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_b.q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer0 Y ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_b.q\[1\]$_DFF_P_ QN ) ( out_and B ) + USE SIGNAL ;
    - test_mode ( PIN test_mode )  + USE SIGNAL ;
END NETS
END DESIGN

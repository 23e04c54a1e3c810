VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
ROW ROW_0 core 2000 2000 N DO 36 BY 1 STEP 1000 0 ;
ROW ROW_1 core 2000 3000 FS DO 36 BY 1 STEP 1000 0 ;
ROW ROW_15 core 2000 17000 FS DO 36 BY 1 STEP 1000 0 ;
COMPONENTS 10 ;
    - TAP_1 TAP + SOURCE DIST + FIXED ( 2000 2000 ) N ;
    - u_a.r_q\[0\]$_DFF_P_ DFF + PLACED ( 3000 3000 ) N ;
    - u_a.r_q\[1\]$_DFF_P_ DFF + PLACED ( 5000 3000 ) N ;
    - _001_ INV + PLACED ( 7000 3000 ) N ;
    - _003_ INV + PLACED ( 9000 5000 ) FS ;
    - u_b.s_q$_DFF_P_ DFF + PLACED ( 30000 15000 ) N ;
    - u_b.t_q$_DFF_P_ DFF + PLACED ( 32000 15000 ) N ;
    - _002_ INV + PLACED ( 28000 14000 ) N ;
    - u_ram.u_macro RAM + FIXED ( 15000 10000 ) N ;
    - spare_r0c0_inv_0 INV + PLACED ( 20000 3000 ) N ;
END COMPONENTS
PINS 3 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4000 ) N ;
    - out_b + NET out_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 31000 19958 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 10000 ) N ;
END PINS
NETS 8 ;
    - in_a ( PIN in_a ) ( u_a.r_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - n1 ( u_a.r_q\[0\]$_DFF_P_ QN ) ( _001_ A ) ( u_a.r_q\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - n2 ( _001_ Y ) ( _003_ A ) + USE SIGNAL ;
    - n3 ( u_a.r_q\[1\]$_DFF_P_ QN ) ( u_ram.u_macro A )
      ( _002_ A ) + USE SIGNAL ;
    - n4 ( _002_ Y ) ( u_b.s_q$_DFF_P_ D ) ( u_b.t_q$_DFF_P_ D ) + USE SIGNAL ;
    - out_b ( u_b.t_q$_DFF_P_ QN ) ( PIN out_b ) + USE SIGNAL ;
    - n5 ( u_b.s_q$_DFF_P_ QN ) ( u_a.r_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_a.r_q\[0\]$_DFF_P_ CLK ) ( u_a.r_q\[1\]$_DFF_P_ CLK ) ( u_b.s_q$_DFF_P_ CLK )
      ( u_b.t_q$_DFF_P_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN

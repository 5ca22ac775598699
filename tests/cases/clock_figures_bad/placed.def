VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 41760 26460 ) ;
ROW ROW_0 CoreSite 5760 7560 N DO 63 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5760 11340 FS DO 63 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 5760 15120 N DO 63 BY 1 STEP 480 0 ;
TRACKS X 480 DO 86 STEP 480 LAYER Metal1 ;
TRACKS Y 480 DO 54 STEP 480 LAYER Metal1 ;
TRACKS X 420 DO 99 STEP 420 LAYER Metal2 ;
TRACKS Y 420 DO 62 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 86 STEP 480 LAYER Metal3 ;
TRACKS Y 480 DO 54 STEP 480 LAYER Metal3 ;
TRACKS X 420 DO 99 STEP 420 LAYER Metal4 ;
TRACKS Y 420 DO 62 STEP 420 LAYER Metal4 ;
TRACKS X 3480 DO 11 STEP 3480 LAYER Metal5 ;
TRACKS Y 480 DO 54 STEP 480 LAYER Metal5 ;
TRACKS X 1460 DO 18 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1460 DO 11 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 10 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 6 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 6 ;
    - u_clock_entry sg13g2_buf_2 + PLACED ( 5760 7560 ) N ;
    - u_clock_root sg13g2_buf_8 + PLACED ( 21120 7560 ) N ;
    - u_first sg13g2_dfrbpq_1 + PLACED ( 8160 7560 ) N ;
    - u_ring sg13g2_dfrbpq_1 + PLACED ( 5760 15120 ) N ;
    - u_second sg13g2_dfrbpq_1 + PLACED ( 5760 11340 ) FS ;
    - u_third sg13g2_dfrbpq_1 + PLACED ( 18720 11340 ) FS ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 10080 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 9120 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 41400 12960 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 16800 ) N ;
    - ring_d + NET ring_d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 15840 ) N ;
    - ring_q + NET ring_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 18060 26100 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 14880 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( u_clock_entry A ) + USE SIGNAL ;
    - clk_entry ( u_clock_root A ) ( u_clock_entry X ) + USE SIGNAL ;
    - clk_root ( u_third CLK ) ( u_second CLK ) ( u_first CLK ) ( u_clock_root X ) + USE SIGNAL ;
    - d ( PIN d ) ( u_first D ) + USE SIGNAL ;
    - q ( PIN q ) ( u_third Q ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( u_ring CLK ) + USE SIGNAL ;
    - ring_d ( PIN ring_d ) ( u_ring D ) + USE SIGNAL ;
    - ring_q ( PIN ring_q ) ( u_ring Q ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_third RESET_B ) ( u_second RESET_B ) ( u_ring RESET_B ) ( u_first RESET_B ) + USE SIGNAL ;
    - stage1 ( u_second D ) ( u_first Q ) + USE SIGNAL ;
    - stage2 ( u_third D ) ( u_second Q ) + USE SIGNAL ;
END NETS
END DESIGN

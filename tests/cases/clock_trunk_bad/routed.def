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
GCELLGRID X 0 DO 6 STEP 6300 ;
GCELLGRID Y 0 DO 4 STEP 6300 ;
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
    - clk ( PIN clk ) ( u_clock_entry A ) + USE CLOCK
      + ROUTED Metal3 ( 420 10080 0 ) ( 7705 * )
      NEW Metal2 ( 7705 9360 ) ( * 10080 )
      NEW Metal2 ( 7705 10080 ) Via2_YX
      NEW Metal1 ( 7705 9360 ) Via1_XY ;
    - clk_entry ( u_clock_root A ) ( u_clock_entry X ) + USE CLOCK
      + ROUTED Metal3 ( 6720 9120 ) ( 21840 * )
      NEW Metal2 ( 6720 9120 ) ( * 9185 )
      NEW Metal1 ( 21840 9120 ) Via1_XY
      NEW Metal2 ( 21840 9120 ) Via2_YX
      NEW Metal2 ( 6720 9120 ) Via2_YX
      NEW Metal1 ( 6720 9185 ) Via1_XY
      NEW Metal2 ( 21840 9120 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 6720 9120 ) RECT ( -100 -510 100 0 )  ;
    - clk_root ( u_third CLK ) ( u_second CLK ) ( u_first CLK ) ( u_clock_root X ) + USE CLOCK
      + ROUTED Metal2 ( 25200 10560 ) ( * 13440 )
      NEW Metal2 ( 23520 10560 ) ( 25200 * )
      NEW Metal2 ( 14700 9120 ) ( * 12960 )
      NEW Metal3 ( 14700 12960 ) ( 25200 * )
      NEW Metal2 ( 12600 12960 ) ( * 13440 )
      NEW Metal3 ( 12600 12960 ) ( 14700 * )
      NEW Metal1 ( 25200 13440 ) Via1_YY
      NEW Metal1 ( 23520 10560 ) Via1_YY
      NEW Metal1 ( 14700 9120 ) Via1_XY
      NEW Metal2 ( 14700 12960 ) Via2_YX
      NEW Metal2 ( 25200 12960 ) Via2_YX
      NEW Metal1 ( 12600 13440 ) Via1_XY
      NEW Metal2 ( 12600 12960 ) Via2_YX
      NEW Metal2 ( 25200 12960 ) RECT ( -100 -570 100 0 )  ;
    - d ( PIN d ) ( u_first D ) + USE SIGNAL
      + ROUTED Metal3 ( 420 9120 0 ) ( 840 * )
      NEW Metal3 ( 840 9120 ) ( * 9600 )
      NEW Metal3 ( 840 9600 ) ( 8610 * )
      NEW Metal2 ( 8610 9360 ) ( * 9600 )
      NEW Metal2 ( 8610 9600 ) Via2_YX
      NEW Metal1 ( 8610 9360 ) Via1_XY
      NEW Metal2 ( 8610 9600 ) RECT ( -100 0 100 335 )  ;
    - q ( PIN q ) ( u_third Q ) + USE SIGNAL
      + ROUTED Metal2 ( 31080 12960 ) ( * 14400 )
      NEW Metal3 ( 31080 12960 ) ( 41160 * 0 )
      NEW Metal2 ( 31080 12960 ) Via2_YX
      NEW Metal1 ( 31080 14400 ) Via1_YY ;
    - ring_clk ( PIN ring_clk ) ( u_ring CLK ) + USE CLOCK
      + ROUTED Metal3 ( 420 16800 0 ) ( 12600 * )
      NEW Metal1 ( 12600 16800 ) Via1_XY
      NEW Metal2 ( 12600 16800 ) Via2_YX
      NEW Metal2 ( 12600 16800 ) RECT ( -100 -570 100 0 )  ;
    - ring_d ( PIN ring_d ) ( u_ring D ) + USE SIGNAL
      + ROUTED Metal3 ( 420 15840 0 ) ( 6090 * )
      NEW Metal2 ( 6090 15840 ) ( * 16320 )
      NEW Metal2 ( 6090 15840 ) Via2_YX
      NEW Metal1 ( 6090 16320 ) Via1_YY ;
    - ring_q ( PIN ring_q ) ( u_ring Q ) + USE SIGNAL
      + ROUTED Metal2 ( 18060 25440 ) ( * 25920 0 )
      NEW Metal2 ( 17640 25440 ) ( 18060 * )
      NEW Metal2 ( 17640 18240 ) ( * 25440 )
      NEW Metal2 ( 17640 18240 ) ( 18270 * )
      NEW Metal1 ( 18270 18240 ) Via1_XY ;
    - rst_n ( PIN rst_n ) ( u_third RESET_B ) ( u_second RESET_B ) ( u_ring RESET_B ) ( u_first RESET_B ) + USE SIGNAL
      + ROUTED Metal2 ( 7980 13440 ) ( * 14880 )
      NEW Metal3 ( 420 14880 0 ) ( 7980 * )
      NEW Metal2 ( 7980 14880 ) ( * 16800 )
      NEW Metal2 ( 10500 9420 ) ( * 14880 )
      NEW Metal3 ( 7980 14880 ) ( 10500 * )
      NEW Metal2 ( 21000 13440 ) ( * 14880 )
      NEW Metal3 ( 10500 14880 ) ( 21000 * )
      NEW Metal1 ( 7980 13440 ) Via1_YY
      NEW Metal2 ( 7980 14880 ) Via2_YX
      NEW Metal1 ( 7980 16800 ) Via1_YY
      NEW Metal1 ( 10500 9420 ) Via1_XY
      NEW Metal2 ( 10500 14880 ) Via2_YX
      NEW Metal1 ( 21000 13440 ) Via1_YY
      NEW Metal2 ( 21000 14880 ) Via2_YX ;
    - stage1 ( u_second D ) ( u_first Q ) + USE SIGNAL
      + ROUTED Metal2 ( 20580 10560 ) ( * 13440 )
      NEW Metal3 ( 6090 13440 ) ( 20580 * )
      NEW Metal1 ( 20580 10560 ) Via1_YY
      NEW Metal2 ( 20580 13440 ) Via2_YX
      NEW Metal1 ( 6090 13440 ) Via1_YY
      NEW Metal2 ( 6090 13440 ) Via2_YX
      NEW Metal2 ( 6090 13440 ) RECT ( -100 -570 100 0 )  ;
    - stage2 ( u_third D ) ( u_second Q ) + USE SIGNAL
      + ROUTED Metal2 ( 19110 12960 ) ( * 13440 )
      NEW Metal2 ( 18270 12960 ) ( 19110 * )
      NEW Metal1 ( 19110 13440 ) Via1_YY
      NEW Metal1 ( 18270 12960 ) Via1_YY ;
END NETS
END DESIGN

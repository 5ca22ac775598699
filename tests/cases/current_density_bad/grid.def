VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80160 56700 ) ;
ROW ROW_0 CoreSite 12000 11340 N DO 117 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 12000 15120 FS DO 117 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 12000 18900 N DO 117 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 12000 22680 FS DO 117 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 12000 26460 N DO 117 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 12000 30240 FS DO 117 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 12000 34020 N DO 117 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 12000 37800 FS DO 117 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 12000 41580 N DO 117 BY 1 STEP 480 0 ;
TRACKS X 480 DO 166 STEP 480 LAYER Metal1 ;
TRACKS Y 480 DO 117 STEP 480 LAYER Metal1 ;
TRACKS X 420 DO 190 STEP 420 LAYER Metal2 ;
TRACKS Y 420 DO 134 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 166 STEP 480 LAYER Metal3 ;
TRACKS Y 480 DO 117 STEP 480 LAYER Metal3 ;
TRACKS X 420 DO 190 STEP 420 LAYER Metal4 ;
TRACKS Y 420 DO 134 STEP 420 LAYER Metal4 ;
TRACKS X 3480 DO 23 STEP 3480 LAYER Metal5 ;
TRACKS Y 480 DO 117 STEP 480 LAYER Metal5 ;
TRACKS X 1460 DO 35 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1460 DO 24 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 20 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 14 STEP 4000 LAYER TopMetal2 ;
VIAS 6 ;
    - via1_2_3000_440_1_2_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
    - via2_3_3000_440_1_2_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 2  ;
    - via3_4_3000_440_1_2_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 2  ;
    - via4_5_3000_440_1_2_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 2  ;
    - via5_6_3000_440_1_2_840_840 + VIARULE viaTop1Array + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 870 420  + ROWCOL 1 2  ;
    - via5_6_3000_3000_3_3_840_840 + VIARULE viaTop1Array + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 450 450 420  + ROWCOL 3 3  ;
END VIAS
COMPONENTS 4 ;
    - u_first sg13g2_buf_16 + PLACED ( 14400 11340 ) N ;
    - u_fourth sg13g2_buf_16 + PLACED ( 48960 34020 ) N ;
    - u_second sg13g2_buf_16 + PLACED ( 25920 18900 ) N ;
    - u_third sg13g2_buf_16 + PLACED ( 37440 26460 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1500 -26010 ) ( 1500 26010 )
        + LAYER TopMetal1 ( -25500 -26010 ) ( -22500 26010 )
        + LAYER TopMetal1 ( 18160 -26010 ) ( 21160 26010 )
        + LAYER TopMetal1 ( -53000 -26010 ) ( -50000 26010 )
        + FIXED ( 56000 28350 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1500 -26010 ) ( 1500 26010 )
        + LAYER TopMetal1 ( -25500 -26010 ) ( -22500 26010 )
        + LAYER TopMetal1 ( 25160 -21010 ) ( 28160 21010 )
        + LAYER TopMetal1 ( -36000 -21010 ) ( -33000 21010 )
        + FIXED ( 44000 28350 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal1 3000 + SHAPE STRIPE ( 56000 2340 ) ( 56000 54360 )
      NEW TopMetal1 3000 + SHAPE STRIPE ( 32000 2340 ) ( 32000 54360 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 3000 45360 ) ( 77160 45360 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 3000 37800 ) ( 77160 37800 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 3000 30240 ) ( 77160 30240 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 3000 22680 ) ( 77160 22680 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 3000 15120 ) ( 77160 15120 )
      NEW TopMetal1 3000 + SHAPE RING ( 75660 2340 ) ( 75660 54360 )
      NEW TopMetal1 3000 + SHAPE RING ( 4500 2340 ) ( 4500 54360 )
      NEW Metal5 3000 + SHAPE RING ( 3000 52860 ) ( 77160 52860 )
      NEW Metal5 3000 + SHAPE RING ( 3000 3840 ) ( 77160 3840 )
      NEW Metal5 0 + SHAPE RING ( 75660 52860 ) via5_6_3000_3000_3_3_840_840
      NEW Metal5 0 + SHAPE RING ( 75660 3840 ) via5_6_3000_3000_3_3_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 56000 52860 ) via5_6_3000_3000_3_3_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 56000 3840 ) via5_6_3000_3000_3_3_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 32000 52860 ) via5_6_3000_3000_3_3_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 32000 3840 ) via5_6_3000_3000_3_3_840_840
      NEW Metal5 0 + SHAPE RING ( 4500 52860 ) via5_6_3000_3000_3_3_840_840
      NEW Metal5 0 + SHAPE RING ( 4500 3840 ) via5_6_3000_3000_3_3_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 75660 45360 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 75660 45360 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 75300 45360 ) ( 76020 45360 )
      NEW Metal3 0 + SHAPE STRIPE ( 75660 45360 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 75660 45360 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 75660 45360 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 75660 37800 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 75660 37800 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 75300 37800 ) ( 76020 37800 )
      NEW Metal3 0 + SHAPE STRIPE ( 75660 37800 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 75660 37800 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 75660 37800 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 75660 30240 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 75660 30240 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 75300 30240 ) ( 76020 30240 )
      NEW Metal3 0 + SHAPE STRIPE ( 75660 30240 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 75660 30240 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 75660 30240 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 75660 22680 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 75660 22680 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 75300 22680 ) ( 76020 22680 )
      NEW Metal3 0 + SHAPE STRIPE ( 75660 22680 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 75660 22680 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 75660 22680 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 75660 15120 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 75660 15120 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 75300 15120 ) ( 76020 15120 )
      NEW Metal3 0 + SHAPE STRIPE ( 75660 15120 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 75660 15120 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 75660 15120 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 56000 45360 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 56000 45360 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 55640 45360 ) ( 56360 45360 )
      NEW Metal3 0 + SHAPE STRIPE ( 56000 45360 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 56000 45360 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 56000 45360 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 56000 37800 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 56000 37800 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 55640 37800 ) ( 56360 37800 )
      NEW Metal3 0 + SHAPE STRIPE ( 56000 37800 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 56000 37800 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 56000 37800 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 56000 30240 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 56000 30240 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 55640 30240 ) ( 56360 30240 )
      NEW Metal3 0 + SHAPE STRIPE ( 56000 30240 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 56000 30240 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 56000 30240 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 56000 22680 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 56000 22680 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 55640 22680 ) ( 56360 22680 )
      NEW Metal3 0 + SHAPE STRIPE ( 56000 22680 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 56000 22680 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 56000 22680 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 56000 15120 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 56000 15120 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 55640 15120 ) ( 56360 15120 )
      NEW Metal3 0 + SHAPE STRIPE ( 56000 15120 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 56000 15120 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 56000 15120 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 32000 45360 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 32000 45360 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 31640 45360 ) ( 32360 45360 )
      NEW Metal3 0 + SHAPE STRIPE ( 32000 45360 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 32000 45360 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 32000 45360 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 32000 37800 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 32000 37800 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 31640 37800 ) ( 32360 37800 )
      NEW Metal3 0 + SHAPE STRIPE ( 32000 37800 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 32000 37800 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 32000 37800 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 32000 30240 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 32000 30240 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 31640 30240 ) ( 32360 30240 )
      NEW Metal3 0 + SHAPE STRIPE ( 32000 30240 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 32000 30240 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 32000 30240 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 32000 22680 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 32000 22680 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 31640 22680 ) ( 32360 22680 )
      NEW Metal3 0 + SHAPE STRIPE ( 32000 22680 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 32000 22680 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 32000 22680 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 32000 15120 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 32000 15120 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 31640 15120 ) ( 32360 15120 )
      NEW Metal3 0 + SHAPE STRIPE ( 32000 15120 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 32000 15120 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 32000 15120 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 4500 45360 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 4500 45360 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 4140 45360 ) ( 4860 45360 )
      NEW Metal3 0 + SHAPE STRIPE ( 4500 45360 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 4500 45360 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 4500 45360 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 4500 37800 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 4500 37800 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 4140 37800 ) ( 4860 37800 )
      NEW Metal3 0 + SHAPE STRIPE ( 4500 37800 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 4500 37800 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 4500 37800 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 4500 30240 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 4500 30240 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 4140 30240 ) ( 4860 30240 )
      NEW Metal3 0 + SHAPE STRIPE ( 4500 30240 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 4500 30240 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 4500 30240 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 4500 22680 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 4500 22680 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 4140 22680 ) ( 4860 22680 )
      NEW Metal3 0 + SHAPE STRIPE ( 4500 22680 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 4500 22680 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 4500 22680 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 4500 15120 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 4500 15120 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 4140 15120 ) ( 4860 15120 )
      NEW Metal3 0 + SHAPE STRIPE ( 4500 15120 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 4500 15120 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 4500 15120 ) via1_2_3000_440_1_2_410_410 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 3000 + SHAPE STRIPE ( 44000 2340 ) ( 44000 54360 )
      NEW TopMetal1 3000 + SHAPE STRIPE ( 20000 2340 ) ( 20000 54360 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 8000 41580 ) ( 72160 41580 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 8000 34020 ) ( 72160 34020 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 8000 26460 ) ( 72160 26460 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 8000 18900 ) ( 72160 18900 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 8000 11340 ) ( 72160 11340 )
      NEW TopMetal1 3000 + SHAPE RING ( 70660 7340 ) ( 70660 49360 )
      NEW TopMetal1 3000 + SHAPE RING ( 9500 7340 ) ( 9500 49360 )
      NEW Metal5 3000 + SHAPE RING ( 8000 47860 ) ( 72160 47860 )
      NEW Metal5 3000 + SHAPE RING ( 8000 8840 ) ( 72160 8840 )
      NEW Metal5 0 + SHAPE RING ( 70660 47860 ) via5_6_3000_3000_3_3_840_840
      NEW Metal5 0 + SHAPE RING ( 70660 8840 ) via5_6_3000_3000_3_3_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 44000 47860 ) via5_6_3000_3000_3_3_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 44000 8840 ) via5_6_3000_3000_3_3_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 20000 47860 ) via5_6_3000_3000_3_3_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 20000 8840 ) via5_6_3000_3000_3_3_840_840
      NEW Metal5 0 + SHAPE RING ( 9500 47860 ) via5_6_3000_3000_3_3_840_840
      NEW Metal5 0 + SHAPE RING ( 9500 8840 ) via5_6_3000_3000_3_3_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 70660 41580 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 70660 41580 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 70300 41580 ) ( 71020 41580 )
      NEW Metal3 0 + SHAPE STRIPE ( 70660 41580 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 70660 41580 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 70660 41580 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 70660 34020 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 70660 34020 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 70300 34020 ) ( 71020 34020 )
      NEW Metal3 0 + SHAPE STRIPE ( 70660 34020 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 70660 34020 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 70660 34020 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 70660 26460 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 70660 26460 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 70300 26460 ) ( 71020 26460 )
      NEW Metal3 0 + SHAPE STRIPE ( 70660 26460 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 70660 26460 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 70660 26460 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 70660 18900 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 70660 18900 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 70300 18900 ) ( 71020 18900 )
      NEW Metal3 0 + SHAPE STRIPE ( 70660 18900 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 70660 18900 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 70660 18900 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 70660 11340 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 70660 11340 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 70300 11340 ) ( 71020 11340 )
      NEW Metal3 0 + SHAPE STRIPE ( 70660 11340 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 70660 11340 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 70660 11340 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 44000 41580 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 44000 41580 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 43640 41580 ) ( 44360 41580 )
      NEW Metal3 0 + SHAPE STRIPE ( 44000 41580 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 44000 41580 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 44000 41580 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 44000 34020 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 44000 34020 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 43640 34020 ) ( 44360 34020 )
      NEW Metal3 0 + SHAPE STRIPE ( 44000 34020 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 44000 34020 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 44000 34020 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 44000 26460 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 44000 26460 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 43640 26460 ) ( 44360 26460 )
      NEW Metal3 0 + SHAPE STRIPE ( 44000 26460 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 44000 26460 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 44000 26460 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 44000 18900 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 44000 18900 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 43640 18900 ) ( 44360 18900 )
      NEW Metal3 0 + SHAPE STRIPE ( 44000 18900 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 44000 18900 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 44000 18900 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 44000 11340 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 44000 11340 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 43640 11340 ) ( 44360 11340 )
      NEW Metal3 0 + SHAPE STRIPE ( 44000 11340 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 44000 11340 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 44000 11340 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 20000 41580 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 20000 41580 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 19640 41580 ) ( 20360 41580 )
      NEW Metal3 0 + SHAPE STRIPE ( 20000 41580 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 20000 41580 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 20000 41580 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 20000 34020 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 20000 34020 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 19640 34020 ) ( 20360 34020 )
      NEW Metal3 0 + SHAPE STRIPE ( 20000 34020 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 20000 34020 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 20000 34020 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 20000 26460 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 20000 26460 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 19640 26460 ) ( 20360 26460 )
      NEW Metal3 0 + SHAPE STRIPE ( 20000 26460 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 20000 26460 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 20000 26460 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 20000 18900 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 20000 18900 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 19640 18900 ) ( 20360 18900 )
      NEW Metal3 0 + SHAPE STRIPE ( 20000 18900 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 20000 18900 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 20000 18900 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 20000 11340 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 20000 11340 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 19640 11340 ) ( 20360 11340 )
      NEW Metal3 0 + SHAPE STRIPE ( 20000 11340 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 20000 11340 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 20000 11340 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 9500 41580 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 9500 41580 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 9140 41580 ) ( 9860 41580 )
      NEW Metal3 0 + SHAPE STRIPE ( 9500 41580 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 9500 41580 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 9500 41580 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 9500 34020 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 9500 34020 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 9140 34020 ) ( 9860 34020 )
      NEW Metal3 0 + SHAPE STRIPE ( 9500 34020 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 9500 34020 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 9500 34020 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 9500 26460 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 9500 26460 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 9140 26460 ) ( 9860 26460 )
      NEW Metal3 0 + SHAPE STRIPE ( 9500 26460 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 9500 26460 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 9500 26460 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 9500 18900 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 9500 18900 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 9140 18900 ) ( 9860 18900 )
      NEW Metal3 0 + SHAPE STRIPE ( 9500 18900 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 9500 18900 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 9500 18900 ) via1_2_3000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 9500 11340 ) via5_6_3000_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 9500 11340 ) via4_5_3000_440_1_2_410_410
      NEW Metal3 200 + SHAPE DRCFILL ( 9140 11340 ) ( 9860 11340 )
      NEW Metal3 0 + SHAPE STRIPE ( 9500 11340 ) via3_4_3000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 9500 11340 ) via2_3_3000_440_1_2_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 9500 11340 ) via1_2_3000_440_1_2_410_410 ;
END SPECIALNETS
NETS 5 ;
    - a ( PIN a ) ( u_first A ) + USE SIGNAL ;
    - n1 ( u_second A ) ( u_first X ) + USE SIGNAL ;
    - n2 ( u_third A ) ( u_second X ) + USE SIGNAL ;
    - n3 ( u_third X ) ( u_fourth A ) + USE SIGNAL ;
    - y ( PIN y ) ( u_fourth X ) + USE SIGNAL ;
END NETS
END DESIGN

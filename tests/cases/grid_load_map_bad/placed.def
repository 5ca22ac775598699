VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN load_case ;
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
COMPONENTS 4 ;
    - load_0 sg13g2_buf_1 + PLACED ( 60000 11340 ) N ;
    - load_1 sg13g2_buf_1 + PLACED ( 62000 15120 ) N ;
    - load_2 sg13g2_buf_1 + PLACED ( 64000 18900 ) N ;
    - load_3 sg13g2_buf_1 + PLACED ( 66000 22680 ) N ;
END COMPONENTS
END DESIGN

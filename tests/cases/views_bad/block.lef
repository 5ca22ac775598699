VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO views_case
  CLASS BLOCK ;
  FOREIGN views_case 0 0 ;
  SIZE 19.2 BY 16.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 9.5 0 9.7 0.72 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 4.7 0 4.9 0.72 ;
    END
  END rst_n
  PIN cmp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 8.3 0.72 8.5 ;
    END
  END cmp_valid
  PIN dsp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 18.48 8.3 19.2 8.5 ;
    END
  END dsp_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 2 0 4 2 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 2 14.8 4 16.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 14 0 16 2 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT 14 14.8 16 16.8 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 19.2 16.8 ;
    LAYER Metal2 ;
      RECT 0 0 19.2 16.8 ;
    LAYER Metal3 ;
      RECT 0 0 19.2 16.8 ;
    LAYER Metal4 ;
      RECT 0 0 19.2 16.8 ;
    LAYER Metal5 ;
      RECT 0 0 19.2 16.8 ;
    LAYER TopMetal1 ;
      RECT 0 0 19.2 16.8 ;
  END
END views_case

END LIBRARY

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lpc
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN lpc 0 0 ;
  SIZE 300 BY 300 ;
  PIN clk_mc
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 147.024 0 147.048 0.192 ;
    END
  END clk_mc
  PIN div_sync
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 148.032 0 148.056 0.192 ;
    END
  END div_sync
  PIN div_sync
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 148.544 0 148.576 0.192 ;
    END
  END div_sync
  PIN host_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 130.08 0.192 130.104 ;
    END
  END host_req_valid
  PIN host_req_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 40.032 0 40.056 0.192 ;
    END
  END host_req_ready
  PIN sch_wr_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 150.128 160.032 150.32 160.056 ;
    END
  END sch_wr_ready
  PIN sch_rd_cmd_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 152.064 149.68 152.088 149.872 ;
    END
  END sch_rd_cmd_valid
  PIN reg_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 120.048 0 120.072 0.192 ;
    END
  END reg_req
  PIN spare
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 121.056 0 121.080 0.192 ;
    END
  END spare
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 2.052 2.151 4.052 297.809 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 300.000 150.000 ;
      RECT 0.000 150.000 150.000 300.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 300.000 150.000 ;
      RECT 0.000 150.000 150.000 300.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 300.000 150.000 ;
      RECT 0.000 150.000 150.000 300.000 ;
    LAYER M4 ;
      RECT 0.300 0.000 300.000 150.000 ;
      RECT 0.300 150.000 160.000 300.000 ;
    LAYER M5 ;
      RECT 0.000 0.300 300.000 149.500 ;
      RECT 0.000 150.000 150.000 300.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 300.000 150.000 ;
      RECT 0.000 150.000 150.000 300.000 ;
      RECT 298.000 -2.000 302.000 0.000 ;
    LAYER OVERLAP ;
      RECT 0.000 0.000 300.000 150.000 ;
      RECT 0.000 150.000 150.000 300.000 ;
  END
END lpc
END LIBRARY

# Small slice abstract, core1_rd_data[2] one track west
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO l2x_slice
  FOREIGN l2x_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 122.58 BY 245.16 ;
  PIN clk_l2
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  122.496 122.688 122.58 122.712 ;
    END
  END clk_l2
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  122.496 122.592 122.58 122.616 ;
    END
  END rst_n
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  122.496 122.88 122.58 122.904 ;
    END
  END scan_out[0]
  PIN core0_cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.976 245.076 15 245.16 ;
    END
  END core0_cmd_valid
  PIN core1_rd_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.752 245.076 94.776 245.16 ;
    END
  END core1_rd_data[2]
  PIN core1_rd_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.944 245.076 94.968 245.16 ;
    END
  END core1_rd_data[3]
  PIN core2_busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.288 0 48.312 0.084 ;
    END
  END core2_busy
  PIN axi_arvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 129.408 0.084 129.432 ;
    END
  END axi_arvalid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  110.808 1.071 111.352 244.089 ;
        RECT  100.008 1.071 100.552 244.089 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  111.896 1.071 112.44 244.089 ;
        RECT  101.096 1.071 101.64 244.089 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 122.58 245.16 ;
    LAYER M2 ;
     RECT  0 0 122.58 245.16 ;
    LAYER M3 ;
     RECT  0 0 122.58 245.16 ;
    LAYER M4 ;
     RECT  0 0 122.58 245.16 ;
    LAYER M5 ;
     RECT  0 0 122.58 245.16 ;
    LAYER M6 ;
     RECT  0 0 122.58 245.16 ;
    LAYER M7 ;
     RECT  0 0 122.58 245.16 ;
  END
END l2x_slice
END LIBRARY

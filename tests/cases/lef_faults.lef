# ============================================================================
# lef_faults.lef   Abstract with planted faults for the LEF check
# ============================================================================

# Faults: the height, coef_in_tvalid on the west edge, cfg_awvalid on M4,
# recon_out_tdata[1] left out, no M3 obstruction, VSS marked as power and
# the VDD strap at 10.53 um left out.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO argon_tq
  FOREIGN argon_tq 0 0 ;
  CLASS BLOCK ;
  SIZE 258.552 BY 160.65 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.024 161.646 129.048 161.73 ;
    END
  END clk
  PIN resid_in_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.832 0.069 80.856 ;
    END
  END resid_in_tvalid
  PIN recon_out_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 81.216 0.069 81.24 ;
    END
  END recon_out_tdata[0]
  PIN coef_in_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.488 0.069 79.512 ;
    END
  END coef_in_tvalid
  PIN cfg_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  130.08 161.646 130.104 161.73 ;
    END
  END cfg_awvalid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  60.048 161.661 60.08 161.73 ;
    END
  END scan_in[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4.33 0 5.93 161.73 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  1.63 0 3.23 161.73 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 258.552 161.73 ;
    LAYER M2 ;
     RECT  0 0 258.552 161.73 ;
    LAYER M4 ;
     RECT  0 0 258.552 161.73 ;
    LAYER M5 ;
     RECT  0 0 258.552 161.73 ;
    LAYER M6 ;
     RECT  0 0 258.552 161.73 ;
    LAYER M7 ;
     RECT  0 0 258.552 161.73 ;
    LAYER M8 ;
     RECT  0 0 258.552 161.73 ;
    LAYER M9 ;
     RECT  0 0 258.552 161.73 ;
  END
END argon_tq
END LIBRARY

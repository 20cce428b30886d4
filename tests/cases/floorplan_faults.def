VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN argon_tq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_slist_q.u_ram fakeram_256x64 + FIXED ( 60000 70000 ) FN ;
    - u_tbuf_fwd.u_bank0.u_ram fakeregfile_128x64 + FIXED ( 30000 60000 ) N ;
END COMPONENTS
PINS 2 ;
    - resid_in_tvalid + NET resid_in_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 119958 60000 ) N ;
    - coef_in_tvalid + NET coef_in_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -42 -12 ) ( 42 12 )
        + PLACED ( 119958 58000 ) N ;
END PINS
NETS 2 ;
    - resid_in_tvalid ( PIN resid_in_tvalid ) + USE SIGNAL ;
    - coef_in_tvalid ( PIN coef_in_tvalid ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN argon_tq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 2000 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_tbuf_fwd.u_bank0.u_ram fakeregfile_128x64 + FIXED ( 50000 60000 ) N ;
    - u_resid_in.state DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1080 ) FS ;
    - u_recon_out.state DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 1080 ) FS ;
    - u_array_h.state DFFHQNx1_ASAP7_75t_R + PLACED ( 14000 1080 ) FS ;
    - u_tbuf_fwd.state DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 1080 ) FS ;
    - u_tbuf_inv.state DFFHQNx1_ASAP7_75t_R + PLACED ( 26000 1080 ) FS ;
    - u_seq.state DFFHQNx1_ASAP7_75t_R + PLACED ( 32000 1080 ) FS ;
    - u_array_v.state DFFHQNx1_ASAP7_75t_R + PLACED ( 38000 1080 ) FS ;
    - u_dequant.state DFFHQNx1_ASAP7_75t_R + PLACED ( 44000 1080 ) FS ;
    - u_slist_q.state DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 1080 ) FS ;
    - u_slist_dq.state DFFHQNx1_ASAP7_75t_R + PLACED ( 56000 1080 ) FS ;
    - u_coef_in.state DFFHQNx1_ASAP7_75t_R + PLACED ( 62000 1080 ) FS ;
    - u_coef_out.state DFFHQNx1_ASAP7_75t_R + PLACED ( 68000 1080 ) FS ;
    - u_cfg.state DFFHQNx1_ASAP7_75t_R + PLACED ( 74000 1080 ) FS ;
    - u_clkdiv.state DFFHQNx1_ASAP7_75t_R + PLACED ( 80000 1080 ) FS ;
    - u_rst_core.state DFFHQNx1_ASAP7_75t_R + PLACED ( 86000 1080 ) FS ;
    - u_rst_cfg.state DFFHQNx1_ASAP7_75t_R + PLACED ( 92000 1080 ) FS ;
END COMPONENTS
NETS 1 ;
    - state ( u_seq.state QN ) ( u_resid_in.state D ) ( u_recon_out.state D ) ( u_array_h.state D ) ( u_tbuf_fwd.state D ) ( u_tbuf_inv.state D ) ( u_array_v.state D ) ( u_dequant.state D ) ( u_slist_q.state D ) ( u_slist_dq.state D ) ( u_coef_in.state D ) ( u_coef_out.state D ) ( u_cfg.state D ) ( u_clkdiv.state D ) ( u_rst_core.state D ) ( u_rst_cfg.state D ) + USE SIGNAL ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_faults ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 4 ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 4320 4320 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_SL + PLACED ( 8640 4320 ) N ;
    - u_ram fakeram_256x64 + FIXED ( 12000 12000 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kokkola_klt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 207792 159840 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3768 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_scheduler.state_q DFFHQNx1_ASAP7_75t_L + PLACED ( 100008 2160 ) N ;
    - u_scheduler.next_0 INVx2_ASAP7_75t_SL + PLACED ( 110016 2160 ) N ;
    - u_scheduler.next_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 110502 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 2376 2160 ) N ;
END COMPONENTS
END DESIGN

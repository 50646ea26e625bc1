VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kokkola_klt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 207792 159840 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3768 BY 1 STEP 54 0 ;
ROW ROW_575 asap7sc7p5t 2160 157410 FS DO 3768 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_grid_interp.u_gb0.u_macro fakeram_256x128 + FIXED ( 16146 65664 ) FN ;
    - u_grid_interp.u_gb1.u_macro fakeram_256x128 + FIXED ( 42876 65664 ) N ;
    - u_scheduler.state_q DFFHQNx1_ASAP7_75t_L ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN

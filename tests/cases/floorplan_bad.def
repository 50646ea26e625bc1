VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kokkola_klt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 207792 159840 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3768 BY 1 STEP 54 0 ;
ROW ROW_575 asap7sc7p5t 2160 157410 FS DO 3768 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_grid_interp.u_gb0.u_macro fakeram_256x128 + FIXED ( 16146 65664 ) N ;
    - u_grid_interp.u_gb1.u_macro fakeram_256x128 + FIXED ( 42876 65664 ) N ;
    - u_scheduler.state_q DFFHQNx1_ASAP7_75t_L + PLACED ( 100008 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - req_tvalid + NET req_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -35 -12 ) ( 35 12 )
        + FIXED ( 207757 80040 ) N ;
    - res_tvalid + NET res_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -40 -40 ) ( 40 40 )
        + FIXED ( 207752 90040 ) N ;
    - pxw_s_data[0] + NET pxw_s_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 4176 35 ) N ;
    - pxw_n_data[0] + NET pxw_n_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 4240 159805 ) N ;
END PINS
NETS 4 ;
    - req_tvalid ( PIN req_tvalid ) ;
    - res_tvalid ( PIN res_tvalid ) ;
    - pxw_s_data[0] ( PIN pxw_s_data[0] ) ( u_scheduler.state_q D ) ;
    - pxw_n_data[0] ( PIN pxw_n_data[0] ) ( u_scheduler.state_q QN ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kokkola_klt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 207792 159840 ) ;
COMPONENTS 3 ;
    - u_grid_interp.s2_k\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 17766 62370 ) FS ;
    - u_grid_interp.s2_k\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 17766 62370 ) FS ;
    - u_grid_interp.s2_k\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L
      + SOURCE TIMING + PLACED ( 17766 60480 ) FS ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DESIGN route_diff_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 4 ;
    - kept ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 5000 ) ;
    - moved ( u_c Y ) ( u_d A ) ( u_g A ) + USE SIGNAL
      + ROUTED Metal3 ( 2000 2000 ) ( 8000 2000 )
      NEW Metal2 ( 8000 2000 ) ( 8000 4000 ) ;
    - lifted ( u_e Y ) ( u_f A ) + USE SIGNAL
      + ROUTED Metal4 ( 3000 3000 ) ( 3000 4000 )
      NEW TopMetal1 ( 3000 4000 ) ( 3000 9000 ) ;
    - added ( u_h Y ) ( u_i A ) + USE SIGNAL
      + ROUTED Metal1 ( 5000 5000 ) ( 6000 5000 ) ;
END NETS
END DESIGN

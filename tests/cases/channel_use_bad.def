VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN integrator ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 491616 230040 ) ;
TRACKS X 9 DO 13656 STEP 36 LAYER M3 ;
TRACKS Y 12 DO 4793 STEP 48 LAYER M4 ;
TRACKS X 9 DO 13656 STEP 36 LAYER M1 ;
TRACKS Y 45 DO 852 STEP 270 LAYER M2 ;
TRACKS X 12 DO 10242 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 3594 STEP 64 LAYER M6 ;
TRACKS X 16 DO 7682 STEP 64 LAYER M7 ;
COMPONENTS 6 ;
    - u_frontend frontend + FIXED ( 5184 31344 ) N ;
    - u_lane_0 lane + FIXED ( 54576 132150 ) N ;
    - u_lane_1 lane + FIXED ( 54576 31320 ) FS ;
    - u_lane_2 lane + FIXED ( 255456 132150 ) N ;
    - u_lane_3 lane + FIXED ( 255456 31320 ) FS ;
    - _00001_ INVx1_ASAP7_75t_L + PLACED ( 460000 100000 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( _00001_ Y ) ( u_lane_2 in ) + USE SIGNAL
      + ROUTED M4 ( 100000 126000 ) ( 300000 * )
      NEW M3 ( 460000 100000 ) MASK 1 ( * 150000 )
      NEW M2 ( 460000 100000 ) VIA23
      NEW M2 ( 460000 100000 ) RECT ( -10 -10 10 10 ) ;
END NETS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN integrator ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 491616 230040 ) ;
COMPONENTS 5 ;
    - u_frontend frontend + FIXED ( 6264 31344 ) N ;
    - u_lane_0 lane + FIXED ( 55656 132150 ) N ;
    - u_lane_1 lane + FIXED ( 55656 31320 ) FS ;
    - u_lane_2 lane + FIXED ( 256536 132150 ) N ;
    - u_lane_3 lane + FIXED ( 256536 31320 ) FS ;
END COMPONENTS
END DESIGN

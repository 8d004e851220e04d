VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1540000 412000 ) ;
COMPONENTS 9 ;
    - u_slice0 l2_slice + FIXED ( 20000 10000 ) FS ;
    - u_slice1 l2_slice + FIXED ( 390000 10000 ) FS ;
    - u_slice2 l2_slice + FIXED ( 764000 10000 ) FS ;
    - u_slice3 l2_slice + FIXED ( 1134000 10000 ) FS ;
    - u_slice4 l2_slice + FIXED ( 20000 256000 ) N ;
    - u_slice5 l2_slice + FIXED ( 390000 256000 ) N ;
    - u_slice6 l2_slice + FIXED ( 764000 256000 ) N ;
    - u_slice7 l2_slice + FIXED ( 1134000 256000 ) N ;
    - u_spine_buffer BUFx2_ASAP7_75t_R + PLACED ( 200000 200000 ) N ;
END COMPONENTS
END DESIGN

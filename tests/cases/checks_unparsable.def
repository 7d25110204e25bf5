VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mgw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 240000 ) ;
COMPONENTS 3 ;
    - u_hub.in_valid SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_hub.in_flit

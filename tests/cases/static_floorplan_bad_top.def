VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nif_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5188800 1031940 ) ;
COMPONENTS 4 ;
    - u_plane0 nif_plane + FIXED ( 0 162540 ) N ;
    - u_plane1 nif_plane + FIXED ( 1179840 162540 ) N ;
    - u_plane2 nif_plane + FIXED ( 2869440 162540 ) FN ;
    - u_plane3 nif_plane + FIXED ( 4049280 162540 ) FN ;
END COMPONENTS
END DESIGN

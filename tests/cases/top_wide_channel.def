VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tde_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 569602 339120 ) ;
COMPONENTS 4 ;
    - u_slice0 tde_slice + FIXED ( 5616 5400 ) FS ;
    - u_slice1 tde_slice + FIXED ( 295984 5400 ) FS ;
    - u_slice2 tde_slice + FIXED ( 5616 200340 ) N ;
    - u_slice3 tde_slice + FIXED ( 295984 200340 ) N ;
END COMPONENTS
END DESIGN

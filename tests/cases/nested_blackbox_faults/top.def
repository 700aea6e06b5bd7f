VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
COMPONENTS 2 ;
    - u_slice_0 tmc_slice + FIXED ( 0 0 ) N ;
    - u_slice_1 tmc_slice + FIXED ( 0 150000 ) FS ;
END COMPONENTS
END DESIGN

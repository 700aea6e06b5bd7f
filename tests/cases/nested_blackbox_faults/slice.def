VERSION 5.8 ;
DESIGN tmc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 144720 144720 ) ;
COMPONENTS 1 ;
    - u_ram fakeregfile_64x64 + FIXED ( 10000 5000 ) N ;
END COMPONENTS
END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 810 ) ;

ROW ROW_0 asap7sc7p5t 0 270 N DO 10 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- i1 INVx1_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
- i2 INVx1_ASAP7_75t_SL + PLACED ( 162 270 ) N ;
- i3 INVx1_ASAP7_75t_SL + PLACED ( 324 270 ) N ;
- b1 BUFx2_ASAP7_75t_R + PLACED ( 486 270 ) N ;
END COMPONENTS

NETS 2 ;
- n1 ( i1 Y ) ( i2 A )
  + ROUTED M7 ( 100 400 ) ( 900 400 ) ;
- n2 ( i2 Y ) ( i3 A )
  + ROUTED M2 ( 200 400 ) ( 500 400 ) ;
END NETS

END DESIGN

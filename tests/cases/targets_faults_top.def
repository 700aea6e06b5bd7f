VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 8100 ) ;

ROW ROW_0 asap7sc7p5t 0 270 N DO 100 BY 1 STEP 54 0 ;

COMPONENTS 2 ;
- b1 BUFx2_ASAP7_75t_R + PLACED ( 0 270 ) N ;
- b2 BUFx2_ASAP7_75t_R + PLACED ( 540 270 ) N ;
END COMPONENTS

SPECIALNETS 2 ;
- VDD + USE POWER
  + ROUTED M8 1000 + SHAPE STRIPE ( 500 4000 ) ( 9000 4000 ) ;
- VDDA + USE POWER
  + ROUTED M8 1000 + SHAPE STRIPE ( 8000 2000 ) ( 8000 6000 ) ;
END SPECIALNETS

NETS 1 ;
- n1 ( b1 Y ) ( b2 A )
  + ROUTED M8 ( 1000 1000 ) ( 5000 1000 ) ;
END NETS

END DESIGN

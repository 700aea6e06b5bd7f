VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130000 70000 ) ;

TRACKS X 12 DO 2708 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1458 STEP 48 LAYER M5 ;

COMPONENTS 11 ;
- u_slice_0 tmc_slice + FIXED ( 10000 15000 ) N ;
- u_slice_1 tmc_slice + FIXED ( 42000 15000 ) N ;
- u_slice_2 tmc_slice + FIXED ( 82000 15000 ) N ;
- u_slice_3 tmc_slice + FIXED ( 102000 15000 ) N ;
- u_slice_4 tmc_slice + FIXED ( 10000 47000 ) FS ;
- u_slice_5 tmc_slice + FIXED ( 42000 47000 ) N ;
- u_slice_6 tmc_slice + FIXED ( 62000 47000 ) FS ;
- u_slice_7 tmc_slice + FIXED ( 102000 47000 ) FS ;
- u_pll tmc_pll + FIXED ( 71000 0 ) N ;
- u_keepout_intruder INVx1_ASAP7_75t_L + PLACED ( 80000 2160 ) N ;
- u_feed INVx1_ASAP7_75t_L + PLACED ( 5000 30240 ) N ;
END COMPONENTS

PINS 5 ;
- stub0_valid + NET stub0_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 0 40000 ) N ;
- cand_valid + NET cand_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 0 30000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 75000 0 ) N ;
- test_clk + NET test_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M9 ( -12 0 ) ( 12 200 ) + PLACED ( 20000 0 ) N ;
- VDDA_bump_0 + NET VDDA + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M9 ( -2000 -2000 ) ( 2000 2000 ) + FIXED ( 72000 3000 ) N ;
END PINS

SPECIALNETS 2 ;
- VDDA ( u_pll VDDA ) ( u_feed VDD )
  + ROUTED M7 544 ( 72272 500 ) ( 72272 12000 )
  + USE POWER ;
- VDD ( u_feed VSS )
  + ROUTED M7 544 ( 72272 8000 ) ( 72272 14000 )
  + USE POWER ;
END SPECIALNETS

NETS 4 ;
- stub0_valid ( PIN stub0_valid ) ( u_feed A ) + USE SIGNAL ;
- cand_valid ( PIN cand_valid ) ( u_feed Y )
  + ROUTED M4 ( 60000 3000 ) ( 90000 * ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( u_keepout_intruder A ) + USE SIGNAL ;
- test_clk ( PIN test_clk ) ( u_keepout_intruder Y )
  + ROUTED M8 ( 20000 100 ) ( 20000 10000 ) + USE SIGNAL ;
END NETS

END DESIGN

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;

ROW row_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 1080 38650 FS DO 700 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
- u_bank_s0_even.u_ram fakeregfile_64x64 + PLACED ( 1080 1080 ) N ;
- port_event_first DFFHQNx1_ASAP7_75t_R + PLACED ( 20034 1080 ) N ;
- port_event_buffer BUFx2_ASAP7_75t_R + PLACED ( 9990 1350 ) FS ;
END COMPONENTS

PINS 4 ;
- in_event_first + NET in_event_first + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 20028 39904 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 -96 ) ( 16 96 ) + PLACED ( 24016 39904 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 5004 39904 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M5 ( -60 -1000 ) ( 60 1000 ) + PLACED ( 30000 20000 ) N ;
END PINS

NETS 3 ;
- in_event_first ( PIN in_event_first ) ( port_event_first D ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS

END DESIGN

# Small routed block for the LEF part of the view check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN view_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 8640 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 1350 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u1 BUFx2_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - u2 BUFx2_ASAP7_75t_R + PLACED ( 6480 1350 ) N ;
END COMPONENTS
PINS 6 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 2160 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 6480 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 5016 8520 ) N ;
    - z + NET z + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -120 ) ( 12 120 ) + FIXED ( 8016 120 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M5 ( -60 -3900 ) ( 60 3900 ) + FIXED ( 1200 4320 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER M5 ( -60 -3900 ) ( 60 3900 ) + FIXED ( 9600 4320 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1350 ) ( 10800 1350 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1620 ) ( 10800 1620 ) ;
END SPECIALNETS
NETS 4 ;
    - a ( PIN a ) ( u1 A )
      + ROUTED M4 ( 120 2160 ) ( 2232 2160 ) NEW M3 ( 2232 1458 ) ( 2232 2160 ) ;
    - y ( u1 Y ) ( PIN y )
      + ROUTED M2 ( 2400 1494 ) ( 5016 1494 ) NEW M3 ( 5016 1494 ) ( 5016 8520 ) ;
    - b ( PIN b ) ( u2 A )
      + ROUTED M4 ( 120 6480 ) ( 6552 6480 ) NEW M3 ( 6552 1458 ) ( 6552 6480 ) ;
    - z ( u2 Y ) ( PIN z )
      + ROUTED M2 ( 6720 1494 ) ( 8016 1494 ) NEW M3 ( 8016 120 ) ( 8016 1494 ) ;
END NETS
END DESIGN

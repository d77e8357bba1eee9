# Empty die of 2.2:1 (572 x 260 um), refused by the top's aspect check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxbf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 572000 260000 ) ;
ROW ROW_0 asap7sc7p5t 10044 10260 N DO 10000 BY 1 STEP 54 0 ;
END DESIGN

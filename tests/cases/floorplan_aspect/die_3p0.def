# Empty die of 3.0:1 (780 x 260 um), accepted by the top's aspect check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxbf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 780000 260000 ) ;
ROW ROW_0 asap7sc7p5t 10044 10260 N DO 14000 BY 1 STEP 54 0 ;
END DESIGN

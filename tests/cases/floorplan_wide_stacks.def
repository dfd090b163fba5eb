VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 21600 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 555 BY 80 STEP 54 270 ;
TRACKS X 0 DO 833 STEP 36 LAYER M3 ;
TRACKS Y 3 DO 450 STEP 48 LAYER M4 ;
TRACKS X 0 DO 625 STEP 48 LAYER M5 ;
TRACKS Y 0 DO 337 STEP 64 LAYER M6 ;
TRACKS X 0 DO 468 STEP 64 LAYER M7 ;
VIAS 1 ;
    - via5_6_1600_1600 + VIARULE M6_M5 + CUTSIZE 24 32 + LAYERS M5 V5 M6 + CUTSPACING 34 34 + ENCLOSURE 11 11 11 11 + ROWCOL 24 26 ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 270 ) ( 29970 270 )
      NEW M9 1600 + SHAPE STRIPE ( 5000 0 ) ( 5000 21600 )
      NEW M5 1600 + SHAPE STRIPE ( 5000 0 ) ( 5000 21600 )
      NEW M5 1600 + SHAPE STRIPE ( 15000 0 ) ( 15000 21600 )
      NEW M5 0 + SHAPE STRIPE ( 5000 2000 ) via5_6_1600_1600
      NEW M5 0 + SHAPE STRIPE ( 5000 7000 ) via5_6_1600_1600
      NEW M5 0 + SHAPE STRIPE ( 5000 12000 ) via5_6_1600_1600
      NEW M5 0 + SHAPE STRIPE ( 5000 17000 ) via5_6_1600_1600 + USE POWER ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN

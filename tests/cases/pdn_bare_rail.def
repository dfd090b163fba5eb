VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdn_bare_rail ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 4000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1000 1350 ) ( 19000 1350 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 2430 ) ( 19000 2430 )
      NEW M2 0 + SHAPE STRIPE ( 10000 1350 ) VIA23
      ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1000 1890 ) ( 19000 1890 )
      NEW M2 0 + SHAPE STRIPE ( 10000 1890 ) VIA23
      ;
END SPECIALNETS
END DESIGN

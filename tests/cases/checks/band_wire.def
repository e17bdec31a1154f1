VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN band_wire ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
TRACKS Y 16 DO 168 STEP 64 LAYER M6 ;
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 3600 ) ( 20000 7200 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD + ROUTED M6 288 + SHAPE STRIPE ( 0 5000 ) ( 20000 5000 ) + USE POWER ;
END SPECIALNETS
END DESIGN

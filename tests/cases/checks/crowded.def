VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 21600 ) ;
COMPONENTS 1 ;
    - u_sram fakeram7_128x64 + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN

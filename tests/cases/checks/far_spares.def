VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN far_spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1111 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 1111 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - spare_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
    - spare_0_INVx1 INVx1_ASAP7_75t_R + PLACED ( 432 0 ) FS ;
    - spare_0_SDFHx1 SDFHx1_ASAP7_75t_R + PLACED ( 864 0 ) FS ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( spare_0_SDFHx1 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_0_SDFHx1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_0_SDFHx1 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_0_SDFHx1 QN ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_INVx1 A ) ( spare_0_SDFHx1 D ) + USE SIGNAL ;
END NETS
END DESIGN

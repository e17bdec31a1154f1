VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wide_spine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 596160 204780 ) ;
COMPONENTS 8 ;
    - u_chain0 iqc_chain + FIXED ( 9936 9990 ) N ;
    - u_chain4 iqc_chain + FIXED ( 9936 108390 ) FS ;
    - u_chain1 iqc_chain + FIXED ( 158976 9990 ) N ;
    - u_chain5 iqc_chain + FIXED ( 158976 108390 ) FS ;
    - u_chain2 iqc_chain + FIXED ( 308016 9990 ) N ;
    - u_chain6 iqc_chain + FIXED ( 308016 108390 ) FS ;
    - u_chain3 iqc_chain + FIXED ( 457056 9990 ) N ;
    - u_chain7 iqc_chain + FIXED ( 457056 108390 ) FS ;
END COMPONENTS
END DESIGN

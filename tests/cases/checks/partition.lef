VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO iqc_chain
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 139.104 BY 86.4 ;
END iqc_chain
END LIBRARY

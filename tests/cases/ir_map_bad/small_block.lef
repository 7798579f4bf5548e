VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_block
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
END small_block

END LIBRARY

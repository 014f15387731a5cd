VERSION 5.8 ;
MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 16.720 BY 42.000 ;
END fakeram_256x64
END LIBRARY

VERSION 5.8 ;
MACRO voq_slice
  CLASS BLOCK ;
  SIZE 200 BY 160 ;
END voq_slice
END LIBRARY

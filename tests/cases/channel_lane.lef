VERSION 5.8 ;
MACRO lane
  CLASS BLOCK ;
  SIZE 188.892 BY 88.83 ;
END lane
END LIBRARY

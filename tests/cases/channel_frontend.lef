VERSION 5.8 ;
MACRO frontend
  CLASS BLOCK ;
  SIZE 41.472 BY 189.54 ;
END frontend
END LIBRARY

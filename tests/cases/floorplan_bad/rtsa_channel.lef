VERSION 5.8 ;
MACRO rtsa_channel
  CLASS BLOCK ;
  SIZE 213.462 BY 62.1 ;
END rtsa_channel
END LIBRARY

VERSION 5.8 ;
MACRO svot_cluster
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN apb_pready
    DIRECTION OUTPUT ;
  END apb_pready
END svot_cluster
END LIBRARY

VERSION 5.7 ;
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R
MACRO small_memory
  CLASS BLOCK ;
  SIZE 4.0 BY 4.0 ;
  PIN rdata
    DIRECTION OUTPUT ;
  END rdata
END small_memory
END LIBRARY

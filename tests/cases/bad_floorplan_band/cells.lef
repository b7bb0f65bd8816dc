VERSION 5.7 ;
MACRO BUFx2_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_L
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R
MACRO small_partition
  CLASS BLOCK ;
  SIZE 10.0 BY 8.0 ;
  PIN pipe_rx_data[0]
    DIRECTION INPUT ;
  END pipe_rx_data[0]
  PIN pipe_rx_data[1]
    DIRECTION INPUT ;
  END pipe_rx_data[1]
END small_partition
END LIBRARY

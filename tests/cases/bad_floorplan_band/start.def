VERSION 5.8 ;
DESIGN bad_floorplan_band ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14160 22000 ) ;
ROW port_band_row_0 asap7sc7p5t 1080 1080 N DO 222 BY 1 STEP 54 0 ;
ROW port_band_row_1 asap7sc7p5t 1080 1350 FS DO 222 BY 1 STEP 54 0 ;
ROW row_top asap7sc7p5t 1080 11000 N DO 222 BY 36 STEP 54 270 ;
COMPONENTS 5 ;
    - u_quad0 small_partition + FIXED ( 2160 2430 ) N ;
    - pipe_rx_data_0_0__buffer1 BUFx2_ASAP7_75t_L + FIXED ( 3105 1080 ) N ;
    - pipe_rx_data_0_1__buffer2 BUFx2_ASAP7_75t_L + FIXED ( 6105 1350 ) FS ;
    - stray BUFx2_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
    - port_band_tap_0_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - pipe_rx_data_0[0] + NET pipe_rx_data_0[0] + DIRECTION INPUT + USE SIGNAL
        + LAYER M3 ( -9 -19 ) ( 9 19 ) + PLACED ( 3240 19 ) N ;
    - pipe_rx_data_0[1] + NET pipe_rx_data_0[1] + DIRECTION INPUT + USE SIGNAL
        + LAYER M3 ( -9 -19 ) ( 9 19 ) + PLACED ( 5240 19 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7080 22000 ) N ;
END PINS
NETS 4 ;
    - pipe_rx_data_0[0] ( PIN pipe_rx_data_0[0] ) ( pipe_rx_data_0_0__buffer1 A ) ;
    - pipe_rx_data_0[1] ( PIN pipe_rx_data_0[1] ) ( pipe_rx_data_0_1__buffer2 A ) ;
    - band_0 ( pipe_rx_data_0_0__buffer1 Y ) ( u_quad0 pipe_rx_data[0] ) ;
    - band_1 ( pipe_rx_data_0_1__buffer2 Y ) ( u_quad0 pipe_rx_data[1] ) ;
END NETS
END DESIGN

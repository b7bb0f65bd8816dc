VERSION 5.8 ;
DESIGN bad_floorplan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW row_0 asap7sc7p5t 1000 1000 N DO 333 BY 66 STEP 54 270 ;
COMPONENTS 4 ;
    - u_mem small_memory + FIXED ( 8000 8000 ) E ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 12500 9000 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 2000 16000 ) N ;
END COMPONENTS
PINS 8 ;
    - pipe_rx_data[0] + NET pipe_rx_data[0] + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4000 0 ) N ;
    - pipe_rx_data[1] + NET pipe_rx_data[1] + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6000 0 ) N ;
    - rxq_clk + NET rxq_clk + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10000 20000 ) N ;
    - qrec_data[0] + NET qrec_data[0] + DIRECTION OUTPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4000 20000 ) N ;
    - qrec_data[1] + NET qrec_data[1] + DIRECTION OUTPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6000 20000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10000 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 14000 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
        + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 16000 20000 ) N ;
END PINS
NETS 5 ;
    - rxq_clk ( PIN rxq_clk ) ( f1 CLK ) ;
    - core_clk ( PIN core_clk ) ( f0 CLK ) ( f2 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( f1 SI ) ;
    - chain_1 ( f1 QN ) ( f2 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( f2 QN ) ;
END NETS
END DESIGN

source sdc/osf_quad.sdc

# deliberate fault: a budget on a port that the partition does not have
set_input_delay 100 -clock core_clk [get_ports pipe_rx_missing]

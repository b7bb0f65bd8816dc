# the ungated core branch's clock gate opens in shift only
/\\u_core_free_gate\.u_icg /,/;/ s/\.ENA([^)]*)/.ENA(1'b0)/

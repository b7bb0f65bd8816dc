# quad 2 read with the activity of quad 1
POWER_SCOPE_u_quad2 = osf_tb.dut.u_quad1

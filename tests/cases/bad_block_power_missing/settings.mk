# quad 3 left out of the sum
POWER_PARTITIONS = u_quad0 u_quad1 u_quad2

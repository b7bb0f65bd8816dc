# a unit of the breakdown under a name that the partition's hierarchy does not have
POWER_UNITS = g_lane* u_regs u_packr

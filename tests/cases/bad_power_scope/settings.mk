# the partition's report reading the dump at the top's level, where none of
# its registers stand
POWER_SCOPE = osf_tb.dut

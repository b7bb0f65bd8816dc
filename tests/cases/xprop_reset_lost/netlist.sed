# the core reset synchronizer no longer sees its reset pin
/\\u_core_reset_sync\.stage\[[0-9]*\]/,/;/ s/\.SETN([^)]*)/.SETN(1'b1)/

source [file join [file dirname [info script]] common.tcl]

load_stage 7_scan_stitch

estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 8_detail_place
report_failing_paths -max_count $::env(REPORT_PATHS) -file $place_dir/8_detail_place.failing.json
check_routability -allow_congestion -report_file $place_dir/8_detail_place.congestion.rpt

save_stage 8_detail_place

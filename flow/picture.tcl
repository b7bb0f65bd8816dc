source [file join [file dirname [info script]] common.tcl]

read_libraries
read_def $place_dir/8_detail_place.def

# cells, macros, pins and regions without the grid
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)

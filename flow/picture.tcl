source [file join [file dirname [info script]] common.tcl]

read_libraries
read_def $::env(PICTURE_DEF)

# cells, macros, pins and regions without the grid
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)

# Picture of the placed block: cells, macros, pins and the M7 channels, without the power grid

source [file join [file dirname [info script]] setup.tcl]
read_db $build_dir/3_place.odb

save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build_dir/3_place.png

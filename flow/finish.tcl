# Final database, DEF, netlist and picture of grimma_tc

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_db $build_dir/5_3_eco.odb

# The database and DEF are written before any parasitic extraction, which
# would drop the router's patches.
set prefix $build_dir/6_final
write_db $prefix.odb.tmp
file rename -force $prefix.odb.tmp $prefix.odb
write_def $prefix.def

# Netlist without the physical-only cells
set physical_only {}
foreach master_pattern {TAPCELL* FILLER*} {
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match $master_pattern [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }
}
write_verilog -remove_cells $physical_only $prefix.v

# Pictures of the routed block, without the power grid, and a small copy
# for the documents
foreach {file width} [list $prefix.png 1000 $prefix.small.png 360] {
    save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $file
}

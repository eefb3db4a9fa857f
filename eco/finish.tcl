# Final database, DEF and netlist of the ECO

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

# The routed ECO after its threshold round (eco/touchup.tcl)
read_db $build_dir/7_2_eco.odb

# No banned instance may remain
set found [banned_instances]
if {[dict size $found]} {
    error "banned cells remain after the repair: $found"
}

# The database and DEF are written before any parasitic extraction, which
# would drop the router's patches.
set prefix $build_dir/$final_stage
write_db $prefix.odb.tmp
file rename -force $prefix.odb.tmp $prefix.odb
write_def $prefix.def

# Netlist without the physical-only cells
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $prefix.v

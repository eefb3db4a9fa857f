# Hand-off timing model and netlists of a final grimma_tc at one corner, HANDOFF_CORNER (ss or ff)

source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(HANDOFF_KIT)] && $::env(HANDOFF_KIT) ne ""} {
    source $::env(HANDOFF_KIT)
}
set_thread_count $threads

# One corner a session: with several loaded, the fast view would take the
# slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
set name $::env(HANDOFF_NAME)
set handoff_dir $build_dir/handoff

read_db $handoff_dir/$name.odb
read_timing_views $corner

# The constraints come without set_driving_cell, which write_timing_model
# would count into every arc through the clock port.
set ::clock_tree_built 1
read_sdc $handoff_dir/model_constraints/func.sdc
read_spef $handoff_dir/${name}_$corner.spef

write_timing_model -library_name ${name}_$corner -cell_name $design $handoff_dir/${name}_$corner.lib

# Netlists, once
if {$corner eq "ss"} {
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $handoff_dir/$name.v
    write_verilog -include_pwr_gnd -remove_cells $physical_only $handoff_dir/${name}_supplies.v
}

# Hand-off views of the final grimma_tc at one corner, HANDOFF_CORNER (ss or ff)

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

# One corner a session: with several loaded, the fast view would take the
# slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
set handoff_dir $build_dir/handoff

read_db $build_dir/6_final.odb
read_timing_views $corner

# The constraints come without set_driving_cell, which write_timing_model
# would count into every arc through the clock port.
set ::clock_tree_built 1
read_sdc $handoff_dir/model_constraints/func.sdc
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name grimma_tc_$corner -cell_name $design $handoff_dir/${design}_$corner.lib

# Abstract, once
# Obstructions follow the block's own shapes, so the M7 channels stay open.
if {$corner eq "ss"} {
    write_abstract_lef $handoff_dir/$design.lef
}

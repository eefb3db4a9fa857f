# Settings of the kit-update ECO: the frozen flow's, then the updated kit.
# With ECO_KIT=none the platform's kit stays: the frozen flow's eco stage
# uses the ECO's routing with held wires (eco/route.tcl) on its own build
# folder (BUILD_DIR), stage (ECO_STAGE) and starting database
# (ECO_START_STAGE).

set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow setup.tcl]
source $flow_dir/report.tcl
if {[info exists ::env(ECO_KIT)] && $::env(ECO_KIT) eq "none"} {
    set rcx_rules $platform_dir/rcx_patterns.rules
    proc banned_cells {} {
        return {}
    }
} else {
    source $eco_dir/kit.tcl
}

if {![info exists ::env(BUILD_DIR)]} {
    set build_dir $root_dir/build/grimma_tc_eco
}
if {[info exists ::env(ECO_THREADS)]} {
    set threads $::env(ECO_THREADS)
}
file mkdir $build_dir

# Stages: the frozen database as it stands, the repair, and the final views.
# The repair runs in rounds (eco_rounds in the Makefile), each named by
# ECO_STAGE and starting from ECO_START_STAGE, the round before.
set start_stage [expr {[info exists ::env(ECO_START_STAGE)] ? $::env(ECO_START_STAGE) : "7_0_start"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "7_1_eco"}]
set final_stage 6_final

# Constraints of each mode
set mode_sdc [dict create func $func_sdc shift $shift_sdc]

# Instances of banned cells, as {cell count ...}
proc banned_instances {} {
    set banned {}
    foreach name [banned_cells] {
        dict set banned $name 1
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $banned $master]} {
            dict incr found $master
        }
    }
    return [lsort -stride 2 $found]
}

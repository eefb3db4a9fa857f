# Extraction of a routed grimma_tc with the platform's rules, and its figures
#
# Extraction rewrites the wires in memory and drops the router's patches, so
# it runs in a session of its own that writes no database. EXTRACT_STAGE names
# the stage: it reads build/grimma_tc/STAGE.odb and writes STAGE.spef and the
# stage report on it. The rules have one set of coefficients, so both corners
# read the same file.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
set_thread_count $threads

set stage $::env(EXTRACT_STAGE)
set prefix $build_dir/$stage
read_db $prefix.odb
read_timing_views {ss ff}
set ::clock_tree_built 1
set_wire_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $prefix.spef.tmp
file rename -force $prefix.spef.tmp $prefix.spef
foreach corner {ss ff} {
    read_spef -corner $corner $prefix.spef
}
# The constraints after the parasitics, so that the port budgets' reference
# pin (at_mean_arrival) is chosen on the extraction, as sign-off does
read_sdc $func_sdc
set prefix $build_dir/${stage}.extracted
write_stage_report $prefix

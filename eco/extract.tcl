# Extraction of an ECO stage with the updated rules, and its banned cells
#
# Extraction rewrites the wires in memory and drops the router's patches, so
# it runs in a session of its own that writes no database. EXTRACT_STAGE names
# the stage: it reads STAGE.odb and writes STAGE.spef and STAGE.banned.txt.

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

set stage $::env(EXTRACT_STAGE)
set prefix $build_dir/$stage
read_db $prefix.odb
read_timing_views {ss ff}
set_wire_parasitics

# Banned instances by cell
set found [banned_instances]
set total 0
set lines {}
dict for {cell count} $found {
    lappend lines [format "%-36s %10d" "banned $cell" $count]
    incr total $count
}
set lines [linsert $lines 0 [format "%-36s %10d" "banned instances" $total]]
set report [open $prefix.banned.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# The rules have one set of coefficients, so both corners read the same file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $prefix.spef.tmp
file rename -force $prefix.spef.tmp $prefix.spef

# Detailed routing of grimma_tc, then fill

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
set_thread_count $threads
set start [clock seconds]

read_db $build_dir/5_1_grt.odb
set block [ord::get_db_block]
read_timing_views {ss ff}
set ::clock_tree_built 1
read_sdc $func_sdc
set_wire_parasitics
set prefix $build_dir/5_route

# Antennas
# The kit's technology LEF has no antenna rules, so this finds nothing
# unless the kit changes; any violation would stop the run here.
set antenna_violations [check_antennas -report_file $prefix.antenna.rpt]
if {$antenna_violations} {
    repair_antennas -iterations 3
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}

# Detailed route
# This block converges in five iterations. A run that still has violations
# after thirty is kept as 5_2_route.odb for its congestion and stopped here.
detailed_route -output_drc $prefix.drc.rpt -output_maze $prefix.maze.log \
    -droute_end_iter 30 -drc_report_iter_step 5 -save_guide_updates -verbose 1
step_done "detailed route"
check_antennas -report_file $prefix.antenna.rpt
write_stage_db $build_dir/5_2_route
if {[file size $prefix.drc.rpt] > 0} {
    error "detailed routing left violations: see $prefix.drc.rpt"
}

# Fill every row with plain fillers of both threshold flavours, since the
# placer fills beside an SLVT cell only with its own kind. Decap cells placed
# after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect
step_done "fill"

# Placement estimates only: the routed figures are sign-off's
estimate_parasitics -placement
write_stage_report $prefix
write_stage_db $prefix

# Global routing of grimma_tc and timing repair on its parasitics

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
set_thread_count $threads
set start [clock seconds]

read_db $build_dir/4_cts.odb
set block [ord::get_db_block]
read_timing_views {ss ff}
set ::clock_tree_built 1
read_sdc $func_sdc
set_wire_parasitics

# Routing resources
# The trial route of the placed block used 24% of M2 and 40% of M3 and at
# most 18% above, so the lower layers keep more room for pin access and the
# long wires are pushed up to M4 to M7. The M7 channels are obstructions in
# the database and stay free.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$signal_layer_top 0.2

# Global route
# Without -allow_congestion the router stops on overflow, and detailed
# routing is not started.
set prefix $build_dir/5_1_grt
global_route -verbose -congestion_report_file $prefix.congestion.rpt
step_done "global route"

# Repair on global routing parasitics, with the scan enable free as in the
# clock stage
set_dont_use [get_lib_cells $dont_use_cells]
set_dont_use [get_lib_cells {*DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}]
# The platform's bar on fractional drives also takes the HB delay cells, but
# hold repair needs them: with plain buffers alone it ran out of buffers
# (RSZ-0060) after 10,000 of them, mostly on scan inputs.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
estimate_parasitics -global_routing
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
# route-03 ended with six SE pins at 322 ps against the 320 ps limit at FF
# after detailed routing: slew and capacitance keep 10% here.
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
step_done "electrical repair"

# Hold margin from the measured gap between these estimates and the
# extraction after detailed routing. On route-07's endpoints at FF
# (runs/route-08-hold), the median change is -2.7 to -0.3 ps in every class
# that binds, and 60 of 5,334 endpoints lose more than 8 ps (the worst, a
# scan link, 15.6 ps). 15 ps is the eco stage's 7 ps plus those 8 ps; the eco
# stage then puts a delay cell into the filler nearest each endpoint that
# the extraction leaves under its 7 ps, and routes only those nets with
# every other wire held. route-07 kept 22 ps here, which covered all but 3
# endpoints at the cost of about 3,100 more hold buffers (4,154 here against
# 1,190). The estimate's clock arrivals are 15 to 26 ps late against the
# extraction, as its layer table makes the clock wires too heavy, but the
# gap at the endpoints comes from the difference of launch and capture, so
# correcting the table did not narrow it (runs/route-08-hold).
set setup_margin_ps 30
set hold_margin_ps 15
# The port budgets' reference pins are chosen again on the routed tree
estimate_parasitics -global_routing
read_sdc $func_sdc
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $prefix.congestion_repair.rpt
step_done "timing repair"

read_sdc $func_sdc
estimate_parasitics -global_routing
write_stage_report $prefix

# Detailed routing starts only near timing closure: detailed routing gave
# back 20 to 45 ps of setup against global routing on blocks of this kind,
# so a miss of more than that is not worth routing, and no database is
# written for it.
set setup_floor_ps -20
set hold_floor_ps 0
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
if {$setup_slack < $setup_floor_ps || $hold_slack < $hold_floor_ps} {
    error [format "global route ends at %.1f ps of setup (SS) and %.1f ps of hold (FF): not routed" $setup_slack $hold_slack]
}
write_stage_db $prefix

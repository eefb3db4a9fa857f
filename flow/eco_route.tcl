# Routing of the eco stage's changes, then fill
#
# ECO_ROUTE=changes routes only the nets that the repair listed, over the
# wires that stand. The router can stop on a pin that the standing wires
# leave without access (DRT-1231) or leave violations that it cannot clear
# without moving other nets; ECO_ROUTE=all then routes every signal net again
# on the guides of the repaired database.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
set_thread_count $threads
set start [clock seconds]

set mode $::env(ECO_ROUTE)
set prefix $build_dir/5_3_eco
read_db $build_dir/5_3_eco_repaired.odb
set block [ord::get_db_block]

set listed {}
set nets_file [open $prefix.nets]
foreach name [split [string trim [read $nets_file]] \n] {
    if {$name ne ""} {
        dict set listed $name 1
    }
}
close $nets_file

# The router routes every net that has guides, over the wires that stand
set cleared 0
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {$mode eq "changes" && ![dict exists $listed [$net getName]]} {
        $net clearGuides
        incr cleared
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "ECO route ($mode): [dict size $listed] nets listed, $destroyed wires taken off, guides cleared on $cleared nets"

if {[dict size $listed] || $mode eq "all"} {
    detailed_route -output_drc $prefix.$mode.drc.rpt -droute_end_iter 30 -drc_report_iter_step 5 -verbose 1
    step_done "detailed route"
    if {[file size $prefix.$mode.drc.rpt] > 0} {
        error "detailed routing ($mode) left violations: see $prefix.$mode.drc.rpt"
    }
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect
step_done "fill"

# The figures after the repair come from a fresh extraction, in a session of
# its own.
write_stage_db $prefix

# The functional patch on the routed base, routed again in detail on the
# base's guides
#
# The patch's cells go into the routed database inside an incremental
# global route, whose end gives guides to the nets that the patch changed.
# Every other net keeps the guides that the base's detailed route saved.
# Every signal and clock wire is then taken out and the whole block is
# routed in detail again on those guides, as the base was. Routing the
# patch's nets alone, in a scratch session against held wires or over the
# standing wires, did not route clean here: the record of route-11 gives the
# attempts. Every net's wires are compared with the base's, and the clock
# nets whose wires changed are counted.

source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/report.tcl
source $root_dir/eco/held.tcl
set_thread_count $threads
set start [clock seconds]

set stage $::env(ECO_STAGE)
set start_stage $::env(ECO_START_STAGE)
set prefix $build_dir/$stage
read_db $build_dir/$start_stage.odb
set block [ord::get_db_block]
read_timing_views {ss ff}
set ::clock_tree_built 1
read_sdc $func_sdc
set_wire_parasitics

# The patch (eco/functional_patch.tcl) inside an incremental global route,
# whose end routes the nets that it changed; their old wires go first
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$signal_layer_top 0.2
global_route -start_incremental
source $root_dir/eco/functional_patch.tcl
set listed {}
set handle [open $prefix.nets]
foreach name [split [string trim [read $handle]] \n] {
    if {$name ne ""} {
        dict set listed $name 1
    }
}
close $handle
dict for {name -} $listed {
    if {[$block findNet $name] eq "NULL"} {
        error "patch route: listed net $name is not in the database"
    }
}
global_route -end_incremental
step_done "global route"

# Every wire out, every guide kept
set destroyed 0
set unguided {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
}
puts "patch route: [dict size $listed] patch nets, wires of $destroyed nets taken out"
if {[llength $unguided]} {
    error "patch route: [llength $unguided] nets have no guides, for example [lrange $unguided 0 4]"
}

detailed_route -output_drc $prefix.route.drc.rpt -droute_end_iter 30 -drc_report_iter_step 5 \
    -save_guide_updates -verbose 1
step_done "detailed route"
if {[file size $prefix.route.drc.rpt] > 0} {
    error "patch route: detailed routing left violations: see $prefix.route.drc.rpt"
}

set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2
        && [$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
if {[llength $open_nets]} {
    error "patch route: [llength $open_nets] signal nets have no wires, for example [lrange $open_nets 0 4]"
}

set before_fill [llength [$block getInsts]]
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set fillers_added [expr {[llength [$block getInsts]] - $before_fill}]
check_placement
global_connect
step_done "fill"

# Wires against the base, net by net
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $build_dir/$start_stage.odb
set base_block [[$base_db getChip] getBlock]
set same 0
set rerouted 0
set moved {}
set clock_nets 0
set clock_same 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set base_net [$base_block findNet $name]
    set equal [expr {$base_net ne "NULL" && [wire_shapes $net] eq [wire_shapes $base_net]}]
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_nets
        incr clock_same $equal
    }
    if {$equal} {
        incr same
    } elseif {[dict exists $listed $name]} {
        incr rerouted
    } else {
        lappend moved $name
    }
}
set lines {}
lappend lines [format "ECO route patch nets %16d" [dict size $listed]]
lappend lines [format "ECO route patch nets rerouted %7d" $rerouted]
lappend lines [format "ECO route other nets moved %10d" [llength $moved]]
lappend lines [format "ECO route nets as in the base %7d" $same]
lappend lines [format "ECO route clock nets as in the base %d of %d" $clock_same $clock_nets]
lappend lines [format "ECO route fillers added %13d" $fillers_added]
set report [open $prefix.route.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
set moved_file [open $prefix.moved w]
puts $moved_file [join [lsort $moved] \n]
close $moved_file
write_stage_db $prefix
step_done "written"

# The functional patch on the routed base, routed over the standing wires
#
# The held-route step (eco/route.tcl) routes in a session where the other
# nets are special wires, against which the router keeps no corner spacing
# or end-of-line rule. For the patch's 96 nets its checker then found 36
# held nets in the way, and neither showing those to the router as plain
# wires (three more attempts) nor routing them again cleared it. Here the
# patch's nets are routed globally in the routed database itself and in
# detail over the standing wires, which the router sees with every rule;
# the guides of every other net are cleared, so it routes only these. Every
# net's wires are then compared with the base's, and the nets that the
# router moved besides the listed ones are reported.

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

# A pin that an earlier attempt left without an access point (DRT-1231), as
# an ECO's router can on nets that it was not given: its net and the nets
# with wires within a micron of it are routed again too, on their guides
set covering 0
if {[file exists $prefix.blocked]} {
    source $flow_dir/eco_nets.tcl
    set boxes {}
    set margin [$block getDbUnitsPerMicron]
    set blocked_file [open $prefix.blocked]
    foreach pin_name [split [string trim [read $blocked_file]] \n] {
        set separator [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 $separator-1]]
        if {$inst eq "NULL"} {
            error "patch route: blocked pin $pin_name: no such instance"
        }
        set iterm [$inst findITerm [string range $pin_name $separator+1 end]]
        if {$iterm eq "NULL"} {
            error "patch route: blocked pin $pin_name: no such pin"
        }
        if {[$iterm getNet] ne "NULL"} {
            dict set listed [[$iterm getNet] getName] 1
        }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    close $blocked_file
    foreach net [covering_nets $block $boxes {M1 M2 M3 M4} $listed] {
        dict set listed [$net getName] 1
        incr covering
    }
}
puts "patch route: [dict size $listed] nets to route, $covering of them around blocked pins"
dict for {name -} $listed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "patch route: listed net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
step_done "global route"

set unguided {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[dict exists $listed [$net getName]]} {
        if {![llength [$net getGuides]]} {
            lappend unguided [$net getName]
        }
    } else {
        $net clearGuides
    }
}
if {[llength $unguided]} {
    error "patch route: [llength $unguided] listed nets have no global route, for example [lrange $unguided 0 4]"
}

detailed_route -output_drc $prefix.route.drc.rpt -droute_end_iter 30 -drc_report_iter_step 5 -verbose 1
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
lappend lines [format "ECO route nets routed %14d" [dict size $listed]]
lappend lines [format "ECO route nets with new wires %6d" $rerouted]
lappend lines [format "ECO route other nets moved %9d" [llength $moved]]
lappend lines [format "ECO route nets as frozen %11d" $same]
lappend lines [format "ECO route clock nets as frozen %5d of %d" $clock_same $clock_nets]
lappend lines [format "ECO route fillers added %12d" $fillers_added]
set report [open $prefix.route.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
set moved_file [open $prefix.moved w]
puts $moved_file [join [lsort $moved] \n]
close $moved_file
write_stage_db $prefix
step_done "written"

# Routing of the eco stage's changes, then fill
#
# ECO_ROUTE=changes routes only the nets that the repair listed, over the
# wires that stand. The router can stop on a pin that the standing wires
# leave without access (DRT-1231) or leave violations that it cannot clear
# without moving other nets; ECO_ROUTE=all then routes every signal net again
# on the guides of the repaired database.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/eco_nets.tcl
set_thread_count $threads
set start [clock seconds]

set mode $::env(ECO_ROUTE)
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_3_eco"}]
set prefix $build_dir/$stage
read_db ${prefix}_repaired.odb
set block [ord::get_db_block]

# Threshold swaps that the repair listed alone: applied here, in a session
# without the global router, so that every wire stays
set swapped 0
if {[file exists $prefix.swaps]} {
    set swaps_file [open $prefix.swaps]
    foreach line [split [string trim [read $swaps_file]] \n] {
        if {$line eq ""} {
            continue
        }
        lassign $line inst_name master_name
        set inst [$block findInst $inst_name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
            error "ECO route: the swap of $inst_name to $master_name failed"
        }
        incr swapped
    }
    close $swaps_file
}
puts "ECO route: $swapped threshold swaps applied to the routed database"

set listed {}
set nets_file [open $prefix.nets]
foreach name [split [string trim [read $nets_file]] \n] {
    if {$name ne ""} {
        dict set listed $name 1
    }
}
close $nets_file

# Pins that stopped an earlier attempt for want of an access point
# (DRT-1231): the nets with wires within a micron of them are routed again
# too, with the pin's own net.
set blocked_file $prefix.blocked
if {$mode eq "changes" && [file exists $blocked_file]} {
    set boxes {}
    set margin [$block getDbUnitsPerMicron]
    set blocked_file_id [open $blocked_file]
    foreach pin_name [split [string trim [read $blocked_file_id]] \n] {
        set separator [string last / $pin_name]
        set inst [$block findInst [string range $pin_name 0 $separator-1]]
        if {$inst eq "NULL"} {
            error "blocked pin $pin_name: no such instance"
        }
        set iterm [$inst findITerm [string range $pin_name $separator+1 end]]
        if {[$iterm getNet] ne "NULL"} {
            dict set listed [[$iterm getNet] getName] 1
        }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    close $blocked_file_id
    set added [covering_nets $block $boxes {M1 M2 M3 M4} $listed]
    foreach net $added {
        dict set listed [$net getName] 1
    }
    puts "ECO route: [llength $boxes] blocked pins, [llength $added] nets around them added"
}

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

# Routing every net again needs guides for every net. A database whose own
# eco stage routed its changes alone keeps guides only for those nets (the
# routing step clears the rest), and the repair's incremental global route
# adds guides only for the nets it routes: route-07's final database then
# left the ECO's full reroute wires on 5 nets and none on 48,690. Such a
# database is routed globally again first, with the global routing stage's
# layer adjustments.
if {$mode eq "all"} {
    set unguided 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
            incr unguided
        }
    }
    if {$unguided} {
        puts "ECO route (all): $unguided signal nets have no guides; every net is routed globally again"
        set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
        set_global_routing_layer_adjustment M2 0.5
        set_global_routing_layer_adjustment M3 0.35
        set_global_routing_layer_adjustment M4-$signal_layer_top 0.2
        global_route -verbose -congestion_report_file $prefix.all.congestion.rpt
        step_done "global route of every net"
    }
}

if {[dict size $listed] || $mode eq "all"} {
    detailed_route -output_drc $prefix.$mode.drc.rpt -droute_end_iter 30 -drc_report_iter_step 5 -verbose 1
    step_done "detailed route"
    if {[file size $prefix.$mode.drc.rpt] > 0} {
        error "detailed routing ($mode) left violations: see $prefix.$mode.drc.rpt"
    }
}

# Every signal net with two or more pins must have wires now: a net that
# lost them (the incremental global route takes them off the nets of every
# cell that changed, threshold swaps included) would be open in the layout.
set open_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
if {[llength $open_nets]} {
    error "ECO route: [llength $open_nets] signal nets have no wires, for example [lrange $open_nets 0 4]"
}
puts "ECO route: every signal net with two or more pins has wires"

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect
step_done "fill"

# The figures after the repair come from a fresh extraction, in a session of
# its own.
write_stage_db $prefix

# Routing of the kit-update ECO's changed nets, with every other wire held
#
# ECO_ROUTE_STEP runs one step of an attempt (eco/eco.mk runs them in turn):
# - prepare: on the repaired database, the nets of new and resized cells
#   (STAGE.nets), the nets that an earlier attempt found in the way
#   (STAGE.in_way) and the nets whose wires cover a pin that an earlier
#   attempt could not reach (STAGE.blocked) lose their wires; the database
#   and its DEF are written for the scratch session.
# - scratch: a session read from that DEF (eco/held.tcl) holds every other
#   net as special wires, routes the listed nets globally and in detail, and
#   writes their wires. Violations that involve a held net list that net in
#   STAGE.in_way for the next attempt, and the session fails.
# - splice: the wires are encoded on the listed nets of the prepared
#   database, the freed sites are filled, and the router's checker runs
#   around every routed net; a violation with a held net lists that net in
#   STAGE.in_way for the next attempt, and the step fails. Otherwise the
#   wires are compared with the start database's (ECO_START_STAGE: the
#   frozen database, or the round before) net by net (only listed nets may
#   differ) and the routed ECO is written.

source [file join [file dirname [info script]] setup.tcl]
source $eco_dir/held.tcl
source $flow_dir/eco_nets.tcl
set_thread_count $threads
set start [clock seconds]

set step $::env(ECO_ROUTE_STEP)
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : $eco_stage}]
set prefix $build_dir/$stage

proc write_names {path names} {
    set file [open $path w]
    puts $file [join [lsort [dict keys $names]] \n]
    close $file
}

switch -- $step {
    prepare {
        read_db ${prefix}_repaired.odb
        set block [ord::get_db_block]
        set route [read_net_names $prefix.nets]
        set changed [dict size $route]
        # The nets in the way of every earlier attempt
        set in_way 0
        set all_in_way {}
        if {[file exists $prefix.in_way_all]} {
            set all_in_way [read_net_names $prefix.in_way_all]
        }
        if {[file exists $prefix.in_way]} {
            set all_in_way [dict merge $all_in_way [read_net_names $prefix.in_way]]
            file delete $prefix.in_way
        }
        if {[dict size $all_in_way]} {
            write_names $prefix.in_way_all $all_in_way
            dict for {name -} $all_in_way {
                if {[$block findNet $name] eq "NULL"} {
                    error "ECO route: net $name in the way is not in the database"
                }
                if {![dict exists $route $name]} {
                    incr in_way
                }
            }
        }
        # Nets with wires on the pin of an earlier attempt's DRT-1231, or
        # within one M2 pitch of its shapes, on M1 and M2
        set covering 0
        if {[file exists $prefix.blocked]} {
            set margin [expr {[$block getDbUnitsPerMicron] * 36 / 1000}]
            set boxes {}
            dict for {pin_name -} [read_net_names $prefix.blocked] {
                set separator [string last / $pin_name]
                set inst [$block findInst [string range $pin_name 0 $separator-1]]
                if {$inst eq "NULL"} {
                    error "ECO route: blocked pin $pin_name: no such instance"
                }
                set iterm [$inst findITerm [string range $pin_name $separator+1 end]]
                if {$iterm eq "NULL"} {
                    error "ECO route: blocked pin $pin_name: no such pin"
                }
                set box [$iterm getBBox]
                lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            }
            foreach net [covering_nets $block $boxes {M1 M2} $route] {
                dict set route [$net getName] 1
                incr covering
            }
        }
        set destroyed 0
        dict for {name -} $route {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "ECO route: listed net $name is not in the database"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
        write_names $prefix.route_nets $route
        set visible {}
        dict for {name -} $all_in_way {
            if {![dict exists $route $name]} {
                dict set visible $name 1
            }
        }
        write_names $prefix.visible $visible
        puts [format "ECO route prepare: %d nets to route (%d of changed cells, %d over blocked pins), %d nets in the way kept as plain wires, %d wires taken off" \
            [dict size $route] $changed $covering $in_way $destroyed]
        write_stage_db ${prefix}_prepared
        write_def $prefix.prepared.def
    }
    scratch {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        read_def $prefix.prepared.def
        set block [ord::get_db_block]
        set route [read_net_names $prefix.route_nets]
        # Nets that an earlier attempt found in the way keep their wires as
        # plain wires, so that the router sees every rule against them (it
        # did not see corner spacing against special wires); it may move
        # them, and those that it moves are written out with the routed nets.
        set visible [read_net_names $prefix.visible]
        lassign [hold_as_special $block [dict merge $route $visible]] held shapes
        set visible_before {}
        dict for {name -} $visible {
            set net [$block findNet $name]
            dict set visible_before $name [wire_shapes $net]
            # Out of the global router's way, which would route it again
            $net setSpecial
        }
        puts "ECO route scratch: $held nets held as special wires ($shapes shapes), [dict size $visible] kept as plain wires, [dict size $route] to route"
        step_done "held wires"
        set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
        set_global_routing_layer_adjustment M2 0.5
        set_global_routing_layer_adjustment M3 0.35
        set_global_routing_layer_adjustment M4-$signal_layer_top 0.2
        global_route -verbose
        step_done "global route"
        dict for {name -} $visible {
            set net [$block findNet $name]
            $net clearSpecial
            $net clearGuides
        }
        file delete $prefix.in_way
        detailed_route -output_drc $prefix.route.drc.rpt -droute_end_iter 30 -drc_report_iter_step 5 -verbose 1
        step_done "detailed route"
        # Violations: the report gives each with its sources (net:NAME, or the
        # bare name of a net); a held net among them is in the way
        set violations 0
        set in_way {}
        set others {}
        foreach violation [read_drc_report $prefix.route.drc.rpt] {
            incr violations
            foreach name [lindex $violation 1] {
                if {[$block findNet $name] ne "NULL"} {
                    if {![dict exists $route $name]} {
                        dict set in_way $name 1
                    }
                } else {
                    dict set others $name 1
                }
            }
        }
        if {$violations} {
            if {[dict size $in_way]} {
                write_names $prefix.in_way $in_way
            }
            error "ECO route scratch: $violations violations, [dict size $in_way] held nets in them ([lrange [dict keys $in_way] 0 9]), other sources [lrange [dict keys $others] 0 9]"
        }
        set moved {}
        dict for {name -} $visible {
            if {[wire_shapes [$block findNet $name]] ne [dict get $visible_before $name]} {
                dict set moved $name 1
            }
        }
        write_names $prefix.moved $moved
        write_wires $block [dict merge $route $moved] $prefix.wires
        puts "ECO route scratch: [dict size $route] nets routed without violations, [dict size $moved] nets in the way moved"
    }
    splice {
        read_db ${prefix}_prepared.odb
        set block [ord::get_db_block]
        set route [read_net_names $prefix.route_nets]
        # The nets in the way that the router moved count as routed from here
        dict for {name -} [read_net_names $prefix.moved] {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set route $name 1
        }
        set encoded [read_wires $block $prefix.wires]
        if {$encoded != [dict size $route]} {
            error "ECO route splice: $encoded nets encoded, [dict size $route] listed"
        }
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
            error "ECO route splice: [llength $open_nets] signal nets have no wires, for example [lrange $open_nets 0 4]"
        }
        # The sites that the new footprints left free of their fillers
        set before_fill [llength [$block getInsts]]
        filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
        set fillers_added [expr {[llength [$block getInsts]] - $before_fill}]
        check_placement
        global_connect
        step_done "fill"

        # The router's own checker around each routed net, on the spliced
        # database, where the held nets are plain wires again: the scratch
        # session's router kept its spacing to special wires, but not every
        # rule (corner spacing on M2 and M3 went unseen there in the first
        # run). A violation with a routed net among its sources is new; a
        # held net in it is in the way, for the next attempt. Violations
        # among held nets alone stand in the frozen database too.
        set margin [$block getDbUnitsPerMicron]
        set new_violations 0
        set in_way {}
        set checked 0
        dict for {name -} $route {
            set xs {}
            set ys {}
            foreach shape [wire_shapes [$block findNet $name]] {
                if {[lindex $shape 0] eq "via"} {
                    lappend xs [lindex $shape 2]
                    lappend ys [lindex $shape 3]
                } else {
                    lappend xs [lindex $shape 1] [lindex $shape 3]
                    lappend ys [lindex $shape 2] [lindex $shape 4]
                }
            }
            set xs [lsort -integer $xs]
            set ys [lsort -integer $ys]
            set box [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
                [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]]
            set report_file $prefix.route.check.rpt
            file delete $report_file
            drt::check_drc -box $box -output_file $report_file
            if {![file exists $report_file]} {
                error "ECO route splice: the checker wrote no report for $name"
            }
            incr checked
            foreach violation [read_drc_report $report_file] {
                set nets [lindex $violation 1]
                set routed_among 0
                foreach other $nets {
                    if {[dict exists $route $other]} {
                        set routed_among 1
                    }
                }
                if {$routed_among} {
                    incr new_violations
                    foreach other $nets {
                        if {![dict exists $route $other] && [$block findNet $other] ne "NULL"} {
                            dict set in_way $other 1
                        }
                    }
                }
            }
        }
        puts "ECO route splice: the checker ran around $checked routed nets and found $new_violations violations with a routed net"
        if {$new_violations} {
            if {[dict size $in_way]} {
                write_names $prefix.in_way $in_way
            }
            error "ECO route splice: $new_violations violations with a routed net, [dict size $in_way] held nets in them ([lrange [dict keys $in_way] 0 9])"
        }
        step_done "check"

        # Wires against the start database, net by net
        set frozen_db [odb::dbDatabase_create]
        odb::read_db $frozen_db $build_dir/$start_stage.odb
        set frozen_block [[$frozen_db getChip] getBlock]
        set same 0
        set rerouted {}
        set stray {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} {
                continue
            }
            set name [$net getName]
            set frozen_net [$frozen_block findNet $name]
            set before [expr {$frozen_net eq "NULL" ? {} : [wire_shapes $frozen_net]}]
            if {[wire_shapes $net] eq $before} {
                incr same
            } elseif {[dict exists $route $name]} {
                lappend rerouted $name
            } else {
                lappend stray $name
            }
        }
        set clock_nets 0
        set clock_same 0
        foreach net [$block getNets] {
            if {[$net getSigType] eq "CLOCK"} {
                incr clock_nets
                set frozen_net [$frozen_block findNet [$net getName]]
                if {$frozen_net ne "NULL" && [wire_shapes $net] eq [wire_shapes $frozen_net]} {
                    incr clock_same
                }
            }
        }
        set lines {}
        lappend lines [format "ECO route nets routed %14d" [dict size $route]]
        lappend lines [format "ECO route nets with new wires %6d" [llength $rerouted]]
        lappend lines [format "ECO route nets as frozen %11d" $same]
        lappend lines [format "ECO route clock nets as frozen %5d of %d" $clock_same $clock_nets]
        lappend lines [format "ECO route fillers added %12d" $fillers_added]
        set report [open $prefix.route.txt w]
        puts $report [join $lines \n]
        close $report
        puts [join $lines \n]
        if {[llength $stray]} {
            error "ECO route splice: [llength $stray] nets that were not routed changed their wires, for example [lrange $stray 0 4]"
        }
        write_stage_db $prefix
    }
    default {
        error "ECO_ROUTE_STEP is $step: prepare, scratch or splice"
    }
}

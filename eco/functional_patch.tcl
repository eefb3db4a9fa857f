# Functional patch of the routed grimma_tc (eco/functional_patch.py's edits)
#
# The dead logic goes first, so that its sites can take the new cells. A new
# cell goes on the free sites nearest the pins that it joins, as the eco
# stage places its cells, and no standing cell moves. Every net whose pins
# changed is listed (STAGE.nets) for the routing.

source [file join [file dirname [info script]] .. flow setup.tcl]
source $flow_dir/report.tcl
source $root_dir/eco/place.tcl
set_thread_count $threads
set start [clock seconds]

# The routing step (eco/patch_route.tcl) sources this file in its session,
# on the base's database, between the start and the end of an incremental
# global route, so that the global router sees the edits
set stage $::env(ECO_STAGE)
set prefix $build_dir/$stage
set block [ord::get_db_block]
set db [ord::get_db]
eco_place::init $block

# Sites of a removed cell join the free runs of its row
proc release_sites {y x0 x1} {
    set runs [expr {[dict exists $eco_place::runs $y] ? [dict get $eco_place::runs $y] : {}}]
    lappend runs [list $x0 $x1]
    set merged {}
    foreach run [lsort -integer -index 0 $runs] {
        lassign $run a b
        if {[llength $merged] && [lindex $merged end 1] >= $a} {
            lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
        } else {
            lappend merged $run
        }
    }
    dict set eco_place::runs $y $merged
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "functional patch: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "functional patch: no instance $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "functional patch: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# Names keep the database's escapes (u_lookup.op_pc\[9\]), so each line is
# split at its spaces rather than read as a Tcl list
set lines {}
set handle [open $prefix.patch]
while {[gets $handle line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend lines [split [string trim $line] " "]
    }
}
close $handle
if {![llength $lines]} {
    error "functional patch: $prefix.patch lists no edit"
}

set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
    }
}

# Dead logic
set removed 0
foreach line $lines {
    if {[lindex $line 0] ne "remove"} {
        continue
    }
    set inst [find_inst [lindex $line 1]]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    set box [$inst getBBox]
    set y [$box yMin]
    set x0 [$box xMin]
    set x1 [$box xMax]
    odb::dbInst_destroy $inst
    release_sites $y $x0 $x1
    incr removed
}

# New nets and cells
set added {}
foreach line $lines {
    if {[lindex $line 0] ne "add"} {
        continue
    }
    lassign $line - name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "functional patch: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach connection [lrange $line 3 end] {
        lassign [split $connection =] pin net_name
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {![string match patch_net_* $net_name]} {
                error "functional patch: no net $net_name"
            }
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
        }
        [find_iterm $inst $pin] connect $net
        touch $net
    }
    lappend added $inst
}

# Pins that move to another net
set moved 0
foreach line $lines {
    if {[lindex $line 0] ne "reconnect"} {
        continue
    }
    lassign $line - inst_name pin old_name new_name
    set iterm [find_iterm [find_inst $inst_name] $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getName] ne $old_name} {
        error "functional patch: $inst_name/$pin is not on $old_name"
    }
    $iterm disconnect
    $iterm connect [find_net $new_name]
    touch $old
    touch [find_net $new_name]
    incr moved
}

# Placement, inputs first: the centre of the pins that each new cell joins
set total_distance 0.0
set worst_distance 0.0
foreach inst $added {
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
                continue
            }
            set box [$other_inst getBBox]
            incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {!$count} {
        error "functional patch: [$inst getName] joins no placed cell"
    }
    set distance [eco_place::place_new $block $inst [expr {$sx / $count}] [expr {$sy / $count}]]
    set total_distance [expr {$total_distance + $distance}]
    set worst_distance [expr {max($worst_distance, $distance)}]
}
check_placement

# Nets left without pins go, and the rest are routed again
set destroyed 0
set route {}
dict for {name -} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms == 0} {
        odb::dbNet_destroy $net
        incr destroyed
    } elseif {$terms == 1} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    } else {
        dict set route $name 1
    }
}

set report [open $prefix.txt w]
foreach {label value} [list "cells removed" $removed "cells added" [llength $added] "pins moved" $moved \
                           "nets removed" $destroyed "nets to route" [dict size $route] \
                           "mean placement distance (um)" [format %.2f [expr {[llength $added] ? $total_distance / [llength $added] : 0}]] \
                           "worst placement distance (um)" [format %.2f $worst_distance]] {
    puts $report [format "functional patch %-30s %s" $label $value]
}
close $report
puts [exec cat $prefix.txt]

set nets_file [open $prefix.nets w]
puts $nets_file [join [lsort [dict keys $route]] \n]
close $nets_file
step_done "patch"

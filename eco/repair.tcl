# Repair of a routed block that moves no standing cell
#
# Shared by the frozen flow's eco stage (flow/eco.tcl) and the kit-update ECO
# (eco/eco.tcl). A violating net's driver is sized up only where its own pin
# is over a limit and the larger footprint fits into the filler to its
# right; a net still over its limit gets a buffer for its far loads, and an endpoint short of hold gets a
# delay cell in front of it, each put into the filler sites nearest the
# loads that it serves (eco/place.tcl). The callers list the nets of new and
# resized cells, which the routing step (eco/route.tcl) routes with every
# other wire held.
#
# The caller sources eco/place.tcl and flow/eco_repair.tcl, calls
# eco_place::init, reads the parasitics and the constraints, and names in
# allowed_proc a procedure that says whether repair may use a cell.

namespace eval eco_repair {
    variable buffer_index 0
    variable hold_index 0
    variable created {}
}

proc eco_repair::drive_strength {text} {
    # x2 is 2, x1p5 is 1.5 and xp33 is 0.33
    regsub {^x} $text {} text
    regsub {^p} $text {0p} text
    return [string map {p .} $text]
}

# A net by its full name (a pattern would read the brackets of bus names
# as character classes)
proc eco_repair::net_by_name {name} {
    set net [sta::find_net $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name"
    }
    return $net
}

# Nets with a pin over its slew or capacitance limit, tie cells' nets apart
# (or only those, with ties 1). A buffer on a tie net sees no wire in this
# session, since new nets have no global route until they are routed: in a
# trial on route-07, a BUFx6f for the 30 tag-macro inputs of a tie-low net
# read 380 ps at SS once routed. Tie nets carry a constant, and are left as
# routed and reported.
proc eco_repair::violating_nets {{ties 0}} {
    set nets {}
    foreach pin_name [electrical_violators] {
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL"} {
            error "ECO: electrical violator $pin_name: no such pin"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        set tie 0
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
                set tie 1
            }
        }
        if {$tie == $ties} {
            dict set nets [get_full_name $net] 1
        }
    }
    return [dict keys $nets]
}

proc eco_repair::net_driver_inst {net_name} {
    set net [net_by_name $net_name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
        return "NULL"
    }
    return [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
}

# Larger drives of a cell's family that repair may use, smallest first,
# the cell's own threshold before the other
proc eco_repair::larger_drives {master_name allowed_proc} {
    set db [ord::get_db]
    if {![regexp {^(.*?)(x\d+p\d+|xp\d+|x\d+)(f|DC)?_ASAP7_75t_(L|SL|R)$} $master_name -> family drive_text variant vt]} {
        return {}
    }
    set drive [drive_strength $drive_text]
    set found {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set other [$master getName]
            if {![regexp "^${family}(x\\d+p\\d+|xp\\d+|x\\d+)(f|DC)?_ASAP7_75t_(L|SL)\$" $other -> other_drive_text other_variant other_vt]
                || ![$allowed_proc $other]} {
                continue
            }
            set other_drive [drive_strength $other_drive_text]
            if {$other_drive > $drive} {
                lappend found [list $other_drive [expr {$other_vt ne $vt}] $other]
            }
        }
    }
    return [lmap entry [lsort -index 0 -real [lsort -index 1 -integer $found]] {lindex $entry 2}]
}

# Each violating net's driver is sized up in place, to the smallest larger
# drive that fits and clears the net, on the parasitics as read; a register
# is not sized, since its clock net would be routed again (in a first run,
# SDFHx2 to SDFHx3 took one leaf net of the clock tree into the routing).
# Nor is a driver whose own pin is within the limits while loads are over
# them: the wire then sets the loads' slew, which a larger drive lowers by a
# few percent, and the new footprint has the net routed again, which can
# take that back and more. Such a net's far loads get a buffer instead
# (buffer_electrical). Returns the report lines.
proc eco_repair::size_in_place {block placed allowed_proc} {
    set db [ord::get_db]
    set lines {}
    foreach net_name [violating_nets] {
        set inst [net_driver_inst $net_name]
        if {$inst eq "NULL" || ![dict exists $placed [$inst getName]]} {
            continue
        }
        set driver_pin [get_full_name [get_pins -of_objects [net_by_name $net_name] -filter "direction==output"]]
        if {$driver_pin ni [electrical_violators]} {
            lappend lines [format "ECO size %-40s not sized: only loads of %s are over a limit, which the wire sets" [$inst getName] $net_name]
            continue
        }
        # A cell on a clock net is not sized: its clock pin would move, and
        # the clock net's wires with it
        set on_clock 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set on_clock 1
            }
        }
        if {$on_clock} {
            lappend lines [format "ECO size %-40s not sized: its clock pin is on a clock net" [$inst getName]]
            continue
        }
        set original [$inst getMaster]
        foreach candidate [larger_drives [$original getName] $allowed_proc] {
            set master [$db findMaster $candidate]
            if {![eco_place::fits_in_place $inst $master]} {
                lappend lines [format "ECO size %-40s %-24s does not fit in place" [$inst getName] $candidate]
                continue
            }
            $inst swapMaster $master
            if {$net_name ni [violating_nets]} {
                $inst swapMaster $original
                eco_place::resize_in_place $block $inst $master
                lappend lines [format "ECO size %-40s %s -> %s in place, clears %s" [$inst getName] [$original getName] $candidate $net_name]
                break
            }
            $inst swapMaster $original
            lappend lines [format "ECO size %-40s %-24s fits but leaves %s over its limit" [$inst getName] $candidate $net_name]
        }
    }
    return $lines
}

proc eco_repair::pin_centre {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The new instance that insert_buffer made under a name (the resizer may
# number it)
proc eco_repair::new_inst {block placed name} {
    variable created
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![dict exists $created $name]} {
        dict set created $name 1
        return $inst
    }
    # insert_buffer appends a number to the name, so hold_eco_11 can read as
    # hold_eco_1 with its number: instances made before are skipped
    set found {}
    foreach candidate [$block getInsts] {
        set candidate_name [$candidate getName]
        set number [string range $candidate_name [string length $name] end]
        if {![dict exists $placed $candidate_name] && ![dict exists $created $candidate_name]
            && [string equal -length [string length $name] $name $candidate_name]
            && [string is digit $number]} {
            lappend found $candidate
        }
    }
    if {[llength $found] != 1} {
        error "ECO: [llength $found] new instances match $name"
    }
    set inst [lindex $found 0]
    dict set created [$inst getName] 1
    return $inst
}

# Each net still over a limit gets a buffer for its loads at least as far
# from the driver as the nearest one over its limit, put on the free sites
# nearest their centre and sized up in place until the net clears. (The
# resizer's own buffering cannot serve: with the standing cells held by
# dont_touch it may not reconnect their pins, RSZ-3006.) Returns the report
# lines.
proc eco_repair::buffer_electrical {block placed buffer_cells} {
    variable buffer_index
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set lines {}
    foreach net_name [violating_nets] {
        set net [net_by_name $net_name]
        set driver [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            error "ECO buffer: $net_name has [llength $driver] drivers"
        }
        lassign [pin_centre $driver] dx dy
        set violating {}
        foreach pin_name [electrical_violators] {
            dict set violating $pin_name 1
        }
        set loads {}
        set nearest {}
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            lassign [pin_centre $pin] x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            lappend loads [list $pin $distance $x $y]
            if {[dict exists $violating [get_full_name $pin]] && ($nearest eq "" || $distance < $nearest)} {
                set nearest $distance
            }
        }
        if {$nearest eq ""} {
            # Over a limit at the driver: the half of the loads farther away
            set sorted [lsort -real -index 1 $loads]
            set nearest [lindex $sorted [expr {[llength $sorted] / 2}] 1]
        }
        set group {}
        set sx 0
        set sy 0
        foreach load $loads {
            lassign $load pin distance x y
            if {$distance >= $nearest} {
                lappend group $pin
                incr sx $x
                incr sy $y
            }
        }
        set count [llength $group]
        set cx [expr {$sx / $count}]
        set cy [expr {$sy / $count}]
        incr buffer_index
        set name eco_buffer_$buffer_index
        insert_buffer -buffer_cell [lindex $buffer_cells 0] -net $net -load_pins $group \
            -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
            -buffer_name $name -net_name eco_net_$buffer_index
        set inst [new_inst $block $placed $name]
        set distance [eco_place::place_new $block $inst $cx $cy]
        # A larger buffer where the first leaves a pin over its limit, in place
        set chosen [lindex $buffer_cells 0]
        foreach cell [lrange $buffer_cells 1 end] {
            set new_nets [list $net_name [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]]]]
            set left 0
            foreach other [violating_nets] {
                if {$other in $new_nets} {
                    incr left
                }
            }
            if {!$left} {
                break
            }
            set master [$db findMaster $cell]
            if {![eco_place::fits_in_place $inst $master]} {
                break
            }
            eco_place::resize_in_place $block $inst $master
            set chosen $cell
        }
        lappend lines [format "ECO buffer %-18s %-20s on %-12s %3d of %3d loads, %.2f um from their centre" \
            [$inst getName] $chosen $net_name $count [llength $loads] $distance]
    }
    foreach net_name [violating_nets 1] {
        lappend lines "ECO buffer: tie net $net_name has a pin over its limit; tie nets are left as routed"
    }
    return $lines
}

# Worst hold or setup slack at a pin over the corners loaded, in ps (the
# session's unit, as get_property gives it)
proc eco_repair::pin_slack {pin_name side} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
        error "ECO: no pin $pin_name"
    }
    return [get_property $pin [expr {$side eq "min" ? "slack_min" : "slack_max"}]]
}

# Endpoints with hold slack under target_ps, worst first: {pin slack ...}.
# Output ports are returned with a slack too, and left to the caller.
proc eco_repair::hold_endpoints {target_ps} {
    set found {}
    foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                     -unique_paths_to_endpoint -slack_max $target_ps -sort_by_slack] {
        set name [get_full_name [get_property $end endpoint]]
        # A pin of an instance has the instance's name before a slash; a
        # port has none
        dict set found $name [list [get_property $end slack] [expr {[string first / $name] < 0 ? "port" : "pin"}]]
    }
    return $found
}

# Endpoints under the hold target in the judgement of a routed round, from
# its list (MODE PIN SLACK a line, eco/figures.tcl), as {pin slack ...} with
# the lower slack of the two modes
proc eco_repair::read_judged {path} {
    set judged {}
    set file [open $path]
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        if {[string trim $line] eq ""} {
            continue
        }
        # Split at white space: a Tcl list would take the backslashes out of
        # an escaped name
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 3 || [lindex $fields 0] ni {func shift}
            || ![string is double -strict [lindex $fields 2]]} {
            close $file
            error "$path:$number: unparsed line: $line"
        }
        lassign $fields mode pin_name slack
        if {![dict exists $judged $pin_name] || $slack < [dict get $judged $pin_name]} {
            dict set judged $pin_name $slack
        }
    }
    close $file
    return $judged
}

# Each endpoint with hold slack under target_ps gets a delay cell in front
# of it (insert_buffer on its pin alone), on the free sites nearest the
# endpoint's cell: the smallest of delay_cells that brings its hold to the
# target, or the largest that keeps its setup slack at least setup_floor_ps
# (or what it had, if less). The cell grows in place into the filler to its
# right, and gives back the sites if setup needs a smaller one. Endpoints
# are taken worst first and found again after each, since one cell can
# serve several paths. Returns the report lines.
#
# judged gives the hold slack of endpoints as each mode's own session read
# it on the routed round before ({pin slack ...}, read_judged). Where that
# is lower than this session's reading (a shift-mode path, or a port path
# whose reference register moved), the pin's target is raised by the
# difference, so that the mode's reading reaches target_ps.
proc eco_repair::hold_delay {block placed target_ps setup_floor_ps delay_cells {judged {}}} {
    variable hold_index
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set lines {}
    set tried {}
    set ports 0
    set raised {}
    dict for {pin_name slack} $judged {
        if {[string first / $pin_name] < 0} {
            continue
        }
        set session [pin_slack $pin_name min]
        if {![string is double -strict $session] || $session > 1e6} {
            continue
        }
        set difference [expr {$session - $slack}]
        if {$difference > 0.01} {
            dict set raised $pin_name $difference
        }
    }
    set search_ps $target_ps
    dict for {pin_name difference} $raised {
        set search_ps [expr {max($search_ps, $target_ps + $difference)}]
    }
    while 1 {
        set next ""
        dict for {pin_name entry} [hold_endpoints $search_ps] {
            lassign $entry slack kind
            if {[dict exists $tried $pin_name]} {
                continue
            }
            set difference [expr {[dict exists $raised $pin_name] ? [dict get $raised $pin_name] : 0.0}]
            if {$slack >= $target_ps + $difference} {
                continue
            }
            if {$kind eq "port"} {
                dict set tried $pin_name 1
                lappend lines [format "ECO hold %-48s %+6.1f ps: an output port, left" $pin_name $slack]
                incr ports
                continue
            }
            set next $pin_name
            set before $slack
            set pin_target [expr {$target_ps + $difference}]
            break
        }
        if {$next eq ""} {
            break
        }
        dict set tried $next 1
        set pin [sta::find_pin $next]
        if {$pin eq "NULL"} {
            error "ECO hold: no pin $next"
        }
        set setup_before [pin_slack $next max]
        set setup_floor [expr {min($setup_floor_ps, $setup_before)}]
        set net [get_nets -of_objects $pin]
        lassign [pin_centre $pin] cx cy
        incr hold_index
        set name hold_eco_$hold_index
        insert_buffer -buffer_cell [lindex $delay_cells 0] -net $net -load_pins [list $pin] \
            -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
            -buffer_name $name -net_name hold_eco_net_$hold_index
        set inst [new_inst $block $placed $name]
        set distance [eco_place::place_new $block $inst $cx $cy]
        set chosen [lindex $delay_cells 0]
        set hold [pin_slack $next min]
        set setup [pin_slack $next max]
        foreach cell [lrange $delay_cells 1 end] {
            if {$hold >= $pin_target || $setup < $setup_floor} {
                break
            }
            set master [$db findMaster $cell]
            set previous [$db findMaster $chosen]
            if {![eco_place::fits_in_place $inst $master]} {
                break
            }
            eco_place::resize_in_place $block $inst $master
            set new_hold [pin_slack $next min]
            set new_setup [pin_slack $next max]
            if {$new_setup < $setup_floor} {
                eco_place::shrink_in_place $block $inst $previous
                break
            }
            set chosen $cell
            set hold $new_hold
            set setup $new_setup
        }
        set line [format "ECO hold %-48s %+6.1f -> %+6.1f ps (setup %+6.1f -> %+6.1f), %-18s %s, %.2f um away" \
            $next $before $hold $setup_before $setup [$inst getName] $chosen $distance]
        if {$pin_target > $target_ps} {
            append line [format ", target %.2f ps (a mode read %.2f ps less)" $pin_target [expr {$pin_target - $target_ps}]]
        }
        lappend lines $line
    }
    return $lines
}

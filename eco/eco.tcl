# Repair of the frozen grimma_tc under the updated kit
#
# Every banned instance is swapped for the nearest allowed cell of its
# function, then slew, capacitance, setup and hold are repaired on the
# parasitics extracted with the updated rules. Only new and resized cells
# move, and the nets to route again are listed for flow/eco_route.tcl.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_nets.tcl
set_thread_count $threads
set start [clock seconds]

read_db $build_dir/$start_stage.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_timing_views {ss ff}
set ::clock_tree_built 1
set_wire_parasitics
set prefix $build_dir/$eco_stage

foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/$start_stage.spef
}
# The constraints after the parasitics, so that the port budgets' reference
# pin (at_mean_arrival) is chosen on the extraction, as sign-off does; read
# before them, it was chosen on placement estimates, and port paths read up
# to 6 ps apart from sign-off's at FF (eco/figures.tcl).
read_sdc $func_sdc
step_done "parasitics"

# Cells that repair may use: the earlier stages' choice less the banned
# cells. The banned list comes last, so that the HB cells freed here never
# free a banned one. The scan enable is left free, so that shift paths get
# hold repair too.
set banned [banned_cells]
set repair_dont_use [concat $dont_use_cells {*DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}]
set repair_allowed {HB*_ASAP7_75t_L}
set_dont_use [get_lib_cells $repair_dont_use]
unset_dont_use [get_lib_cells $repair_allowed]
set_dont_use [get_lib_cells $banned]
unset_case_analysis [get_ports scan_en]

# Placement before the repair: name, master and location of every cell
remove_fillers
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Swaps of the banned instances
# A cell may replace a banned one if the kit does not bar it and repair may
# use it. Another threshold at the same drive keeps the footprint and pins,
# so it needs no new wires. Where there is none, the next drive up of the
# same family is taken, in the same threshold first, and only a family with
# nothing larger gives the next drive down. A family that repair may not use
# at all (DFFHQx4, the fractional drives) keeps its footprint in another
# threshold.
proc kit_allows {name} {
    global banned db
    if {$name in $banned || [$db findMaster $name] eq "NULL"} {
        return 0
    }
    set lib_cells [get_lib_cells -quiet $name]
    return [expr {[llength $lib_cells] && ![get_property [lindex $lib_cells 0] dont_use]}]
}

proc allowed {name} {
    global repair_dont_use repair_allowed
    if {![kit_allows $name]} {
        return 0
    }
    foreach pattern $repair_allowed {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    foreach pattern $repair_dont_use {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

proc drive_strength {text} {
    # x2 is 2, x1p5 is 1.5 and xp33 is 0.33
    regsub {^x} $text {} text
    regsub {^p} $text {0p} text
    return [string map {p .} $text]
}

proc replacement {name} {
    global db
    if {![regexp {^(.+)_ASAP7_75t_(L|SL|R)$} $name -> base vt]} {
        error "$name is no cell of the kit's libraries"
    }
    foreach other {L SL} {
        if {$other ne $vt && [allowed ${base}_ASAP7_75t_$other]} {
            return ${base}_ASAP7_75t_$other
        }
    }
    if {![regexp {^(.*?)(x\d+p\d+|xp\d+|x\d+)(f|DC)?$} $base -> family drive_text variant]} {
        error "$name has no drive strength in its name, and no other threshold may replace it"
    }
    set drive [drive_strength $drive_text]
    set larger {}
    set smaller {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set other [$master getName]
            if {![regexp "^${family}(x\\d+p\\d+|xp\\d+|x\\d+)(f|DC)?_ASAP7_75t_(L|SL)\$" $other -> other_drive_text other_variant other_vt]
                || ![allowed $other]} {
                continue
            }
            set other_drive [drive_strength $other_drive_text]
            set rank [list $other_drive [expr {$other_vt ne $vt}] [expr {$other_variant ne $variant}] $other]
            if {$other_drive >= $drive} {
                lappend larger $rank
            } else {
                lappend smaller $rank
            }
        }
    }
    if {[llength $larger]} {
        return [lindex [lsort -index 0 -real [lsort -index 1 -integer [lsort -index 2 -integer $larger]]] 0 3]
    }
    if {[llength $smaller]} {
        return [lindex [lsort -index 0 -real -decreasing [lsort -index 1 -integer [lsort -index 2 -integer $smaller]]] 0 3]
    }
    foreach other {L SL} {
        if {$other ne $vt && [kit_allows ${base}_ASAP7_75t_$other]} {
            return ${base}_ASAP7_75t_$other
        }
    }
    error "no allowed cell can replace $name"
}

set swaps {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni $banned} {
        continue
    }
    if {![dict exists $swaps $master_name]} {
        dict set swaps $master_name [list [replacement $master_name] 0]
    }
    lassign [dict get $swaps $master_name] new_name count
    if {![$inst swapMaster [$db findMaster $new_name]]} {
        error "[$inst getName]: $master_name cannot be swapped for $new_name"
    }
    dict set swaps $master_name [list $new_name [incr count]]
}
set swap_lines {}
dict for {old entry} [lsort -stride 2 $swaps] {
    lassign $entry new count
    lappend swap_lines [format "ECO swap %-28s -> %-28s %6d" $old $new $count]
}
puts [join $swap_lines \n]
step_done "swaps of banned cells"

# Setup keeps 5 ps and hold 7 ps at the extraction with the updated rules,
# which sign-off repeats: hold slack read 0.1 ps under sign-off's in the
# frozen eco stage of route-05, and sign-off asks for 6 ps at FF.
set slew_margin_pct 5
set setup_margin_ps 5
set hold_margin_ps 7

# Two rounds, each in a session of its own (ECO_REPAIR):
# - threshold: threshold swaps only, which keep every wire
#   (flow/eco_repair.tcl). If they leave a slew or capacitance violation,
#   setup under its margin or hold under its margin, the session writes
#   $prefix.full with the reason and stops, and the stage runs again:
# - full: from the routed database again, slew and capacitance with a small
#   margin, setup and hold, with every move of the resizer (threshold swaps
#   first among them). The resizer cannot repair on top of the first round's
#   swaps, since their nets' global routes are stale (RSZ-0074 in route-06).
source $flow_dir/eco_repair.tcl
set repair_mode [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "threshold"}]
if {$repair_mode eq "threshold"} {
    file delete $prefix.full
    set metal_free [metal_free_repair $setup_margin_ps allowed]
    set metal_free_lines {}
    dict for {key value} $metal_free {
        lappend metal_free_lines [format "ECO threshold round %-18s %s" $key $value]
    }
    puts [join $metal_free_lines \n]
    step_done "threshold round"
    set left {}
    if {[dict get $metal_free electrical_after] > 0} {
        lappend left "[dict get $metal_free electrical_after] pins over a slew or capacitance limit"
    }
    if {[dict get $metal_free setup_ss] < $setup_margin_ps} {
        lappend left [format "setup %.1f ps at SS, under %d ps" [dict get $metal_free setup_ss] $setup_margin_ps]
    }
    if {[dict get $metal_free hold_ff] < $hold_margin_ps} {
        lappend left [format "hold %.1f ps at FF, under %d ps" [dict get $metal_free hold_ff] $hold_margin_ps]
    }
    if {[llength $left]} {
        set full_file [open $prefix.full w]
        puts $full_file "threshold swaps left: [join $left {, }]"
        close $full_file
        puts "ECO: threshold swaps left [join $left {, }]; the full repair follows in a session of its own"
        exit 0
    }
} elseif {$repair_mode eq "full"} {
    set metal_free_lines {}
    repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
    step_done "electrical repair"
    repair_timing -setup -setup_margin $setup_margin_ps
    step_done "setup repair"
    repair_timing -hold -hold_margin $hold_margin_ps
    step_done "hold repair"
} else {
    error "ECO_REPAIR is $repair_mode: threshold or full"
}

# A threshold swap keeps the cell's footprint and pins, so it needs no new
# wires; only new and resized cells move, and the rest is locked while they
# are legalized.
proc footprint {master_name} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master_name {} base
    return $base
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]
        && [footprint [lindex [dict get $placed $name] 0]] eq [footprint [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets to route again: every signal net on a cell that is new, resized or
# moved, and every net whose standing wires on M1 to M3 cover such a cell or
# a pin of a net to route. The router keeps the wires of the nets that it
# does not route, and a pin whose access points those wires cover stops it
# (DRT-1231).
set counts {new 0 resized 0 moved 0 swapped 0 removed 0}
set swapped_insts {}
set touched {}
set boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set location [$inst getLocation]
    if {![dict exists $placed $name]} {
        dict incr counts new
    } else {
        set before [dict get $placed $name]
        set same_place [expr {[lrange $before 1 end] eq $location}]
        set same_footprint [expr {[footprint [lindex $before 0]] eq [footprint $master_name]}]
        if {$same_place && $same_footprint} {
            if {[lindex $before 0] ne $master_name} {
                dict incr counts swapped
                lappend swapped_insts $inst
            }
            continue
        }
        dict incr counts [expr {$same_footprint ? "moved" : "resized"}]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pin_bloat [expr {[$block getDbUnitsPerMicron] / 10}]
dict for {name net} $touched {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $pin_bloat}] [expr {[$box yMin] - $pin_bloat}] \
            [expr {[$box xMax] + $pin_bloat}] [expr {[$box yMax] + $pin_bloat}]]
    }
}
set crossing [covering_nets $block $boxes {M1 M2 M3} $touched]
foreach net $crossing {
    dict set touched [$net getName] $net
}
set crossing [llength $crossing]
dict for {name entry} $placed {
    if {[$block findInst $name] eq "NULL"} {
        dict incr counts removed
    }
}
# The repair's own session takes the wires off every net on a changed or
# swapped cell: the resizer's parasitics and the end of the incremental
# global route both route such nets again as dirty nets. So with threshold
# swaps alone, this session writes the swaps to a list, and the routing step
# applies them to the frozen database itself, in a session without the
# global router, where every wire stays. With new, resized or moved cells,
# the nets on swapped cells are routed again too.
set physical [expr {[dict get $counts new] + [dict get $counts resized] + [dict get $counts moved] + [dict get $counts removed]}]
set swaps_file [open $prefix.swaps w]
if {$physical} {
    foreach inst $swapped_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
} else {
    foreach inst $swapped_insts {
        puts $swaps_file [list [$inst getName] [[$inst getMaster] getName]]
    }
}
close $swaps_file
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Figures of the repair, with the estimated parasitics of the changed nets
set lines [concat $swap_lines $metal_free_lines]
dict for {kind count} $counts {
    lappend lines [format "ECO cells %-26s %10d" $kind $count]
}
lappend lines [format "ECO nets to route again %12d" [dict size $touched]]
lappend lines [format "ECO of them for covering wires %6d" $crossing]
foreach {corner side check} {ss max setup ff min hold} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    lappend lines [format "ECO worst %s slack %s (estimate) %8.1f ps" $check $corner $slack]
}
set report [open $prefix.repair.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$physical} {
    global_route -end_incremental -congestion_report_file $prefix.congestion.rpt
}
step_done "global route of the changes"

# The nets to route again, for the routing step
set nets_file [open $prefix.nets w]
puts $nets_file [join [dict keys $touched] \n]
close $nets_file
if {$physical} {
    write_stage_db ${prefix}_repaired
} else {
    file copy -force $build_dir/$start_stage.odb ${prefix}_repaired.odb
}

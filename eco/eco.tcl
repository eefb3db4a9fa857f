# Repair of the frozen grimma_tc under the updated kit, moving no standing cell
#
# Every banned instance is swapped for the nearest allowed cell of its
# function, then slew, capacitance, hold and setup are repaired on the
# parasitics extracted with the updated rules (eco/repair.tcl, shared with
# the frozen flow's eco stage). No cell of the frozen
# database moves: a threshold swap keeps its footprint and pins (the LVT and
# SLVT LEF macros of every family are the same but for their implant
# layers: eco/compare_footprints.py), a driver is sized up only where its
# own pin is over a limit and the larger footprint fits into the filler to
# its right, and a new buffer
# or delay cell goes into the filler or free sites nearest the loads that
# it takes over, with only the fillers under it taken out. The nets of new and
# resized cells are listed for the routing step (eco/route.tcl), which routes
# them with every other wire held.

source [file join [file dirname [info script]] setup.tcl]
source $eco_dir/place.tcl
source $eco_dir/repair.tcl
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

# Placement before the repair: name, master and location of every cell,
# fillers included, which stay where they are
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}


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
    set drive [eco_repair::drive_strength $drive_text]
    set larger {}
    set smaller {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set other [$master getName]
            if {![regexp "^${family}(x\\d+p\\d+|xp\\d+|x\\d+)(f|DC)?_ASAP7_75t_(L|SL)\$" $other -> other_drive_text other_variant other_vt]
                || ![allowed $other]} {
                continue
            }
            set other_drive [eco_repair::drive_strength $other_drive_text]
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

# Setup keeps 5 ps at the extraction with the updated rules, which sign-off
# repeats; slew and capacitance are judged at the limits themselves
# (flow/eco_repair.tcl). Hold keeps 7 ps, as in the frozen flow's eco stage,
# since sign-off asks for 6 ps at FF: an endpoint under it gets a delay cell
# (eco/repair.tcl) that keeps its setup at 5 ps or more.
set setup_margin_ps 5
set hold_margin_ps 7
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

source $flow_dir/eco_repair.tcl

# The faster twin of each violating net's driver first, which keeps every
# wire (flow/eco_repair.tcl)
set first_electrical [llength [electrical_violators]]
set first_swaps [swap_electrical_drivers [electrical_violators] allowed]
puts "ECO electrical: $first_electrical pins over a limit, $first_swaps drivers swapped to their SLVT twins"

eco_place::init $block
set dbu [$block getDbUnitsPerMicron]

# Electrical repair (eco/repair.tcl): each violating net's driver is first
# sized up in place where its own pin is over a limit and the larger
# footprint fits; a register is not sized. A net still over a limit then gets a buffer, after the global
# router has started.
set resized_lines [eco_repair::size_in_place $block $placed allowed]
puts [join $resized_lines \n]
step_done "sizing in place"

# The incremental global router gives the resizer's estimates for the nets
# that it changes. It starts after the trials of sizing in place, whose
# footprints, tried and taken back, would leave it stale global routes
# (RSZ-0074 on the input net of a driver tried at four sizes). Its end, which would route those nets again and take the
# wires off every net on a changed cell, is never reached: this session
# writes its database with every standing wire, and the routing step takes
# off only the wires of the nets that it routes.
global_route -start_incremental
step_done "global route"


set buffer_cells {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set buffer_lines [eco_repair::buffer_electrical $block $placed $buffer_cells]
puts [join $buffer_lines \n]
step_done "buffers"

# A later round also takes the endpoints that either mode read under the
# target after the last round's routing (eco/figures.tcl)
set judged {}
if {[info exists ::env(ECO_HOLD_SHORT)] && $::env(ECO_HOLD_SHORT) ne ""} {
    set judged [eco_repair::read_judged $::env(ECO_HOLD_SHORT)]
}
set hold_lines [eco_repair::hold_delay $block $placed $hold_margin_ps $setup_margin_ps $delay_cells $judged]
puts [join $hold_lines \n]
step_done "hold"

# The threshold round (flow/eco_repair.tcl), which keeps every wire: the
# faster twin of each violating net's driver, then the resizer's threshold
# move for setup. It follows the buffers: a threshold swap by the resizer
# before them left a stale global route on the swapped cell's net, on which
# the buffering stopped (RSZ-0074).
set metal_free [metal_free_repair $setup_margin_ps allowed]
set metal_free_lines {}
dict for {key value} $metal_free {
    lappend metal_free_lines [format "ECO threshold round %-18s %s" $key $value]
}
puts [join $metal_free_lines \n]
step_done "threshold round"

# No standing cell moved, none but fillers left the block, and each cell
# that changed footprint kept its origin. A threshold swap keeps the
# footprint, which is the name without its threshold suffix.
proc footprint {master_name} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master_name {} base
    return $base
}
set counts {new 0 resized 0 swapped 0 moved 0 removed 0 fillers_removed 0}
set route {}
set swapped_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $placed $name]} {
        dict incr counts new
        set changed 1
    } else {
        lassign [dict get $placed $name] before_master before_x before_y
        if {[list $before_x $before_y] ne [$inst getLocation]} {
            dict incr counts moved
            error "ECO: standing cell $name moved"
        }
        if {$before_master eq $master_name} {
            continue
        }
        if {[footprint $before_master] eq [footprint $master_name]} {
            dict incr counts swapped
            dict set swapped_cells $before_master 1
            dict set swapped_cells $master_name 1
            continue
        }
        dict incr counts resized
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set route [$net getName] 1
        }
    }
}
set removed_fillers [eco_place::removed_fillers]
dict for {name entry} $placed {
    if {[$block findInst $name] eq "NULL"} {
        if {$name ni $removed_fillers} {
            error "ECO: standing cell $name was removed"
        }
        dict incr counts fillers_removed
    }
}
check_placement

# Figures of the repair, with the estimated parasitics of the changed nets
set lines [concat $swap_lines $metal_free_lines $resized_lines $buffer_lines $hold_lines]
dict for {kind count} $counts {
    lappend lines [format "ECO cells %-26s %10d" $kind $count]
}
lappend lines [format "ECO nets to route %18d" [dict size $route]]
lappend lines [format "ECO pins over a limit (estimate) %3d" [llength [electrical_violators]]]
foreach {corner side check} {ss max setup ff min hold} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    lappend lines [format "ECO worst %s slack %s (estimate) %8.1f ps" $check $corner $slack]
}
set report [open $prefix.repair.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

set nets_file [open $prefix.nets w]
puts $nets_file [join [lsort [dict keys $route]] \n]
close $nets_file
# The cells of every threshold swap, for eco/compare_footprints.py
set cells_file [open $prefix.swapped_cells w]
puts $cells_file [join [lsort [dict keys $swapped_cells]] \n]
close $cells_file
set fillers_file [open $prefix.fillers w]
puts $fillers_file [join [lsort $removed_fillers] \n]
close $fillers_file

# The database keeps every standing wire: the global router's end is not
# reached, and no wire is taken off here
write_stage_db ${prefix}_repaired
step_done "written"

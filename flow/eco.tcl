# Repair of the routed grimma_tc on its extraction, moving no standing cell
#
# Repair at global routing works on estimated parasitics, and detailed
# routing takes back some of its margins. This stage repairs what the
# extraction of the routed wires leaves under the stage's targets, with the
# kit-update ECO's methods and code (eco/repair.tcl, eco/place.tcl):
# - slew and capacitance: the faster twin of each violating net's driver,
#   then a driver sized up where its own pin is over a limit and the larger
#   footprint fits into the filler to its right, then a buffer for the far
#   loads (the only remedy where only loads are over, since the wire sets
#   their slew);
# - hold: a delay cell in front of each endpoint under the target, in the
#   filler sites nearest it, keeping the endpoint's setup;
# - setup: threshold swaps alone.
# No standing cell moves, and only the fillers under new or grown cells are
# taken out. The database keeps every standing wire; the nets of new and
# resized cells are listed (STAGE.nets) for the routing step
# (eco/route.tcl), which routes them with every other wire held.
#
# The stage runs in rounds (eco_rounds in the Makefile). ECO_START_STAGE
# names the routed database and extraction that a round starts from (the
# first, 5_route by default; later ones, the round before), and ECO_STAGE
# the round. ECO_HOLD_SHORT lists the endpoints that each mode read under
# the hold target on the start's extraction.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $root_dir/eco/place.tcl
source $root_dir/eco/repair.tcl
source $flow_dir/eco_repair.tcl
set_thread_count $threads
set start [clock seconds]

set start_stage [expr {[info exists ::env(ECO_START_STAGE)] ? $::env(ECO_START_STAGE) : "5_route"}]
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_3_eco"}]
read_db $build_dir/$start_stage.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_timing_views {ss ff}
set ::clock_tree_built 1
set_wire_parasitics
set prefix $build_dir/$stage

# Parasitics of the routed wires, extracted in a session of their own, and
# then the constraints, so that the port budgets' reference pin
# (at_mean_arrival) is chosen on the extraction, as sign-off does. Read the
# other way round, the reference was chosen on the placement estimates, and
# port paths read up to 6 ps apart from sign-off's at FF (eco-03).
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/$start_stage.spef
}
read_sdc $func_sdc
step_done "parasitics"

# Cells that repair may use, as in the earlier stages. The scan enable is
# left free, so that shift paths get hold repair too.
set_dont_use [get_lib_cells $dont_use_cells]
set_dont_use [get_lib_cells {*DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}]
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
unset_case_analysis [get_ports scan_en]
proc allowed {name} {
    set cells [get_lib_cells -quiet $name]
    return [expr {[llength $cells] && ![get_property [lindex $cells 0] dont_use]}]
}

# Targets of the stage
# - Setup is brought to 32 ps at SS, the margin that the kit-update ECO
#   needs (the updated kit took route-07's worst path from +33.0 to
#   +6.4 ps).
# - Hold keeps 7 ps at FF: sign-off asks for 6 ps, and this stage's
#   extraction and sign-off's agreed within 0.1 ps in route-05.
# - Slew is kept 5% under the Liberty limit (304 of 320 ps): routed data
#   nets whose slew the wire sets read up to 3.5 times their placement
#   estimate, and route-07 ended at 316.2 ps at FF, where the updated kit
#   then took 12 pins over the limit.
set setup_margin_ps 32
set hold_margin_ps 7
set slew_margin_pct 5
set max_slew_ps [expr {320 * (100 - $slew_margin_pct) / 100.0}]
set_max_transition $max_slew_ps [current_design]
set buffer_cells {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Placement before the repair: name, master and location of every cell,
# fillers included, which stay where they are
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
eco_place::init $block

# Figures on the extraction before the repair
proc stage_figures {} {
    set figures {}
    dict set figures setup_ss [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
    dict set figures hold_ff [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
    dict set figures hold_ss [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]]
    dict set figures electrical [llength [electrical_violators]]
    return $figures
}
set before [stage_figures]
dict for {key value} $before {
    puts [format "ECO before %-18s %s" $key $value]
}

# Clock trims (eco/clock_trim.txt): clock buffers given another drive at
# their own origin, each with its reason in that file. A trim that a round
# before has made is left as it is; a smaller footprint leaves fillers' room
# that the routing step fills, and the nets of a trimmed buffer are routed
# again like those of any resized cell.
set trim_lines {}
set trim_file [open $root_dir/eco/clock_trim.txt]
foreach line [split [read $trim_file] \n] {
    regsub {#.*$} $line {} line
    if {[string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 2} {
        error "ECO: unparsed clock trim line: $line"
    }
    lassign $line trim_name trim_master
    set trim_inst [$block findInst $trim_name]
    if {$trim_inst eq "NULL" || [$db findMaster $trim_master] eq "NULL"} {
        error "ECO: clock trim $trim_name to $trim_master: no such instance or master"
    }
    set trim_before [[$trim_inst getMaster] getName]
    if {$trim_before eq $trim_master} {
        continue
    }
    set trim_net [[$trim_inst findITerm Y] getNet]
    if {$trim_net eq "NULL" || [$trim_net getSigType] ne "CLOCK"} {
        error "ECO: clock trim $trim_name drives no clock net"
    }
    replace_cell [get_cells $trim_name] $trim_master
    lappend trim_lines "ECO clock trim $trim_name: $trim_before -> $trim_master"
}
close $trim_file
puts [join $trim_lines \n]
step_done "clock trims"

# Slew and capacitance: the faster twin of each violating net's driver,
# then sizing in place
set first_electrical [llength [electrical_violators]]
set first_swaps [swap_electrical_drivers [electrical_violators] allowed]
puts "ECO electrical: $first_electrical pins over a limit, $first_swaps drivers swapped to their SLVT twins"
set resized_lines [eco_repair::size_in_place $block $placed allowed]
puts [join $resized_lines \n]
step_done "sizing in place"

# The incremental global router gives the resizer's estimates for the nets
# that it changes. It starts after the trials of sizing in place, whose
# footprints, tried and taken back, would leave it stale global routes
# (RSZ-0074). Its end, which would route those nets again and take the wires
# off every net on a changed cell, is never reached: the database is written
# with every standing wire, and the routing step takes off only the wires
# of the nets that it routes.
global_route -start_incremental
step_done "global route"

set buffer_lines [eco_repair::buffer_electrical $block $placed $buffer_cells]
puts [join $buffer_lines \n]
step_done "buffers"

set judged {}
if {[info exists ::env(ECO_HOLD_SHORT)] && $::env(ECO_HOLD_SHORT) ne ""} {
    set judged [eco_repair::read_judged $::env(ECO_HOLD_SHORT)]
}
set hold_lines [eco_repair::hold_delay $block $placed $hold_margin_ps $setup_margin_ps $delay_cells $judged]
puts [join $hold_lines \n]
step_done "hold"

# Setup by threshold swaps alone (flow/eco_repair.tcl). They follow the new
# cells: a threshold swap by the resizer before them left a stale global
# route on the swapped cell's net, on which buffering stopped (RSZ-0074).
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
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $placed $name]} {
        dict incr counts new
    } else {
        lassign [dict get $placed $name] before_master before_x before_y
        if {[list $before_x $before_y] ne [$inst getLocation]} {
            error "ECO: standing cell $name moved"
        }
        if {$before_master eq $master_name} {
            continue
        }
        if {[footprint $before_master] eq [footprint $master_name]} {
            dict incr counts swapped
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
set after [stage_figures]
set lines [concat $trim_lines $resized_lines $buffer_lines $hold_lines $metal_free_lines]
dict for {kind count} $counts {
    lappend lines [format "ECO cells %-26s %10d" $kind $count]
}
lappend lines [format "ECO nets to route %18d" [dict size $route]]
foreach key {setup_ss hold_ff hold_ss electrical} {
    lappend lines [format "ECO %-20s before %8.1f, after (estimate) %8.1f" $key [dict get $before $key] [dict get $after $key]]
}
set report [open $prefix.repair.txt w]
puts $report [join $lines \n]
close $report
puts [join [lrange $lines end-[expr {[dict size $counts] + 4}] end] \n]

set nets_file [open $prefix.nets w]
puts $nets_file [join [lsort [dict keys $route]] \n]
close $nets_file

# The database keeps every standing wire: the global router's end is not
# reached, and no wire is taken off here
write_stage_db ${prefix}_repaired
step_done "written"

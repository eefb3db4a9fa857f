# Repair of the routed grimma_tc on extracted parasitics
#
# Repair at global routing works on estimated parasitics, and detailed routing
# can take back some of its margins. This step repairs slew, capacitance, setup
# and hold on the extracted parasitics at both corners, legalizes only what
# changed, and lists the nets to route again; flow/eco_route.tcl routes them.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
source $flow_dir/eco_nets.tcl
set_thread_count $threads
set start [clock seconds]

read_db $build_dir/5_route.odb
set block [ord::get_db_block]
read_timing_views {ss ff}
set ::clock_tree_built 1
read_sdc $func_sdc
set_wire_parasitics
set prefix $build_dir/5_3_eco

# Parasitics of the routed wires, extracted in a session of their own
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/5_route.spef
}
step_done "parasitics"

# Cells that repair may use, as in the earlier stages. The scan enable is
# left free, so that shift paths get hold repair too.
set_dont_use [get_lib_cells $dont_use_cells]
set_dont_use [get_lib_cells {*DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}]
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
unset_case_analysis [get_ports scan_en]

# Placement before the repair: name, master and location of every cell
remove_fillers
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Setup is brought to the 32 ps that the kit-update ECO was given at SS
# (the eco-01 record measured 25.5 ps lost to the updated kit). Hold keeps
# 7 ps: sign-off asks for 6 ps at FF, and this extraction read 0.1 ps under
# sign-off's in route-05 (+10.1 against +10.2).
set slew_margin_pct 5
set setup_margin_ps 32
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
proc repair_may_use {name} {
    set cells [get_lib_cells -quiet $name]
    return [expr {[llength $cells] && ![get_property [lindex $cells 0] dont_use]}]
}
set repair_mode [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "threshold"}]
if {$repair_mode eq "threshold"} {
    file delete $prefix.full
    set metal_free [metal_free_repair $setup_margin_ps repair_may_use]
    dict for {key value} $metal_free {
        puts [format "ECO threshold round: %-18s %s" $key $value]
    }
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
set changed_cells 0
set swapped_cells 0
set swapped_insts {}
set touched {}
set boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set location [$inst getLocation]
    if {[dict exists $placed $name]} {
        set before [dict get $placed $name]
        if {[lrange $before 1 end] eq $location} {
            if {[lindex $before 0] eq $master_name} {
                continue
            }
            if {[footprint [lindex $before 0]] eq [footprint $master_name]} {
                incr swapped_cells
                lappend swapped_insts $inst
                continue
            }
        }
    }
    incr changed_cells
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
set removed_cells 0
dict for {name entry} $placed {
    if {[$block findInst $name] eq "NULL"} {
        incr removed_cells
    }
}
# The repair's own session takes the wires off every net on a changed or
# swapped cell: the resizer's parasitics and the end of the incremental
# global route both route such nets again as dirty nets. So with threshold
# swaps alone, this session writes the swaps to a list, and the routing step
# applies them to the routed database itself, in a session without the
# global router, where every wire stays (19 nets of route-05's database lost
# theirs otherwise). With new, resized or moved cells, the nets on swapped
# cells are routed again too.
set physical [expr {$changed_cells || $removed_cells}]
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
puts "ECO: $changed_cells cells new, resized or moved, $swapped_cells swapped in threshold, $removed_cells removed, [dict size $touched] nets to route again ($crossing of them only for their wires over a changed cell or pin)"
if {$physical} {
    global_route -end_incremental -congestion_report_file $prefix.congestion.rpt
}
step_done "global route of the changes"

# The nets to route again, for the routing step
set nets_file [open $prefix.nets w]
puts $nets_file [join [dict keys $touched] \n]
close $nets_file
if {$physical} {
    write_stage_db $build_dir/5_3_eco_repaired
} else {
    file copy -force $build_dir/5_route.odb $build_dir/5_3_eco_repaired.odb
}

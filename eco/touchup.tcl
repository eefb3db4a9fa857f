# Threshold round on the routed ECO, before its final views
#
# Where the ECO's repair added cells and every signal net was routed again,
# the new wires move timing: eco-03's full reroute left setup at -30.7 ps at
# SS and hold at +4.6 ps at FF on the fresh extraction (read with the
# constraints ahead of the parasitics; sign-off read +10.3 ps), from estimates of
# +6.6 ps and +12.0 ps. This round works on that routed database and its
# extraction with the updated rules (7_1_eco.spef), by threshold swaps alone
# (flow/eco_repair.tcl), which keep every wire: the swaps go to a list that
# the routing step applies to the routed database in a session without the
# global router, as in the eco stages. Where no new wire was drawn, it finds
# nothing to do. It writes what it could not repair (setup under the ECO's
# margin, hold under its margin, slew or capacitance) to 7_2_eco.left and
# the log, and the final views and sign-off judge it.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/eco_repair.tcl
set_thread_count $threads
set start [clock seconds]

set routed_stage 7_1_eco
set stage 7_2_eco
set prefix $build_dir/$stage

read_db $build_dir/$routed_stage.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_timing_views {ss ff}
set ::clock_tree_built 1
set_wire_parasitics
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/$routed_stage.spef
}
# The constraints after the parasitics, so that the port budgets' reference
# pin (at_mean_arrival) is chosen on the extraction, as sign-off does; read
# before them, it was chosen on placement estimates, and port paths read up
# to 6 ps apart from sign-off's at FF (eco/figures.tcl).
read_sdc $func_sdc
step_done "parasitics"

# The resizer's swaps call back into the global router (a crash without it);
# its incremental routes are never written, since the database is copied.
global_route -start_incremental

# The same cells as the ECO's repair (eco/eco.tcl): the earlier stages'
# choice less the banned cells
set banned [banned_cells]
set repair_dont_use [concat $dont_use_cells {*DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}]
set repair_allowed {HB*_ASAP7_75t_L}
set_dont_use [get_lib_cells $repair_dont_use]
unset_dont_use [get_lib_cells $repair_allowed]
set_dont_use [get_lib_cells $banned]
unset_case_analysis [get_ports scan_en]
proc allowed {name} {
    global banned db
    if {$name in $banned || [$db findMaster $name] eq "NULL"} {
        return 0
    }
    set lib_cells [get_lib_cells -quiet $name]
    return [expr {[llength $lib_cells] && ![get_property [lindex $lib_cells 0] dont_use]}]
}

# The ECO's margins (eco/eco.tcl)
set setup_margin_ps 5
set hold_margin_ps 7

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set result [metal_free_repair $setup_margin_ps allowed]
dict for {key value} $result {
    puts [format "ECO touch-up: %-18s %s" $key $value]
}
step_done "threshold round"

# Every change must be a threshold swap of an allowed cell
set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        error "ECO touch-up: $name is new; the round may only swap thresholds"
    }
    set before [dict get $masters $name]
    if {$before eq $master_name} {
        continue
    }
    regsub {_ASAP7_75t_(L|SL|R)$} $before {} base_before
    regsub {_ASAP7_75t_(L|SL|R)$} $master_name {} base_after
    if {$base_before ne $base_after || $master_name in $banned} {
        error "ECO touch-up: $name went from $before to $master_name, not an allowed threshold twin"
    }
    lappend swaps [list $name $master_name]
}

set left {}
if {[dict get $result electrical_after] > 0} {
    lappend left "[dict get $result electrical_after] pins over a slew or capacitance limit"
}
if {[dict get $result setup_ss] < $setup_margin_ps} {
    lappend left [format "setup %.1f ps at SS, under %d ps" [dict get $result setup_ss] $setup_margin_ps]
}
if {[dict get $result hold_ff] < $hold_margin_ps} {
    lappend left [format "hold %.1f ps at FF, under %d ps" [dict get $result hold_ff] $hold_margin_ps]
}
set left_file [open $prefix.left w]
puts $left_file [join $left \n]
close $left_file
if {[llength $left]} {
    puts "ECO touch-up: left [join $left {, }]"
}

# The routing step applies the swaps to the routed database and routes no net
set swaps_file [open $prefix.swaps w]
foreach swap $swaps {
    puts $swaps_file $swap
}
close $swaps_file
close [open $prefix.nets w]
file copy -force $build_dir/$routed_stage.odb ${prefix}_repaired.odb
set report [open $prefix.repair.txt w]
puts $report [format "ECO touch-up swaps %17d" [llength $swaps]]
dict for {key value} $result {
    puts $report [format "ECO touch-up %-22s %s" $key $value]
}
close $report
puts "ECO touch-up: [llength $swaps] threshold swaps listed"
step_done "lists"

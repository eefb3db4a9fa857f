# Figures of an ECO stage in one mode at one corner, on its extracted parasitics
#
# FIGURES_STAGE names the stage, ECO_MODE the mode (func or shift) and
# ECO_CORNER the corner (ss or ff): the session reads STAGE.odb and
# STAGE.spef and writes STAGE.MODE.CORNER.txt and the path and violation
# reports beside it. Each mode and corner has a session of its own, since
# the constraints of two modes would mix in one session, and the port
# budgets' reference pin (at_mean_arrival in the constraints) is chosen for
# the corners loaded when the constraints are read. The parasitics are read
# before the constraints, so that the reference pin is chosen on the
# extraction, as sign-off does: read after them, the reference was chosen on
# placement estimates and eco-03's worst hold at FF read +4.6 ps on an input
# port path where sign-off read +10.3 ps.

source [file join [file dirname [info script]] setup.tcl]
source $eco_dir/repair.tcl
set_thread_count $threads

set stage $::env(FIGURES_STAGE)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
if {$corner ni {ss ff}} {
    error "ECO_CORNER is $corner, not ss or ff"
}
set prefix $build_dir/$stage
read_db $prefix.odb
read_timing_views $corner
set ::clock_tree_built 1
set_wire_parasitics
read_spef $prefix.spef
read_sdc [dict get $mode_sdc $mode]

# Worst and total slack
set lines {}
foreach {check side} {setup max hold min} {
    lappend lines [format "%-36s %10.1f ps" "$mode worst $check slack $corner" [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    lappend lines [format "%-36s %10.1f ps" "$mode total negative $check slack $corner" [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# Slew, capacitance and fanout violations, counted by pin
set file $prefix.$mode.electrical_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
set counts {slew 0 capacitance 0 fanout 0}
set kind ""
set report [open $file]
foreach line [split [read $report] \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> name]} {
        set kind $name
    } elseif {[string match "*(VIOLATED)*" $line]} {
        if {$kind eq ""} {
            error "$file: a violation before any section heading"
        }
        dict incr counts $kind
    }
}
close $report
dict for {kind count} $counts {
    lappend lines [format "%-36s %10d" "$mode $kind violations $corner" $count]
}

set report [open $prefix.$mode.$corner.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {$corner eq "ss"} {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.$mode.setup_ss.rpt
} else {
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.$mode.hold_ff.rpt

    # Endpoints under the repair's 7 ps of hold, as this mode reads them
    # here, for the eco stages' rounds
    set short [open $prefix.$mode.hold_short.txt w]
    dict for {pin_name entry} [eco_repair::hold_endpoints 7] {
        puts $short [format "%s %s %.3f" $mode $pin_name [lindex $entry 0]]
    }
    close $short
}

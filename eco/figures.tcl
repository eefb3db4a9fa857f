# Figures of an ECO stage in one mode, on its extracted parasitics
#
# FIGURES_STAGE names the stage and ECO_MODE the mode (func or shift): the
# session reads STAGE.odb and STAGE.spef and writes STAGE.MODE.txt and the
# path and violation reports beside it. Each mode has a session of its own,
# since the constraints of two modes would mix in one session.

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

set stage $::env(FIGURES_STAGE)
set mode $::env(ECO_MODE)
set prefix $build_dir/$stage
read_db $prefix.odb
read_timing_views {ss ff}
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
set_wire_parasitics
foreach corner {ss ff} {
    read_spef -corner $corner $prefix.spef
}

# Worst and total slack at both corners
set lines {}
foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
        lappend lines [format "%-36s %10.1f ps" "$mode worst $check slack $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
        lappend lines [format "%-36s %10.1f ps" "$mode total negative $check slack $corner" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}

# Slew, capacitance and fanout violations, counted by pin at each corner
foreach corner {ss ff} {
    set file $prefix.$mode.electrical_$corner.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner > $file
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
}

set report [open $prefix.$mode.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.$mode.setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.$mode.hold_ff.rpt

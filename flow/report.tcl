# Figures of a stage at both corners, written to PREFIX.txt beside its database

proc step_done {name} {
    global start
    puts "Step $name done at [expr {[clock seconds] - $start}] s"
}

proc write_stage_report {prefix} {
    global max_slvt_fraction
    set block [ord::get_db_block]
    set lines {}
    foreach corner {ss ff} {
        set scene [sta::find_scene $corner]
        lappend lines [format "%-36s %10.1f ps" "worst setup slack $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        lappend lines [format "%-36s %10.1f ps" "total negative setup slack $corner" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
        lappend lines [format "%-36s %10.1f ps" "worst hold slack $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        lappend lines [format "%-36s %10.1f ps" "total negative hold slack $corner" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }

    set counts {cells 0 fill 0 buffers 0 clock_buffers 0 slvt 0}
    set cell_area 0.0
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[string match FILLER* $name]} {
            dict incr counts fill
            continue
        }
        set placed_area [expr {$placed_area + $area}]
        if {[$master isBlock] || [string match TAPCELL* $name]} {
            continue
        }
        dict incr counts cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match BUF* $name] || [string match HB* $name]} {
            dict incr counts buffers
        }
        if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
            dict incr counts clock_buffers
        }
        if {[string match *_ASAP7_75t_SL $name]} {
            dict incr counts slvt
        }
    }
    dict for {key value} $counts {
        lappend lines [format "%-36s %10d" $key $value]
    }
    set slvt_fraction [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]
    lappend lines [format "%-36s %10.1f %%" "slvt share of cells" [expr {100 * $slvt_fraction}]]
    lappend lines [format "%-36s %10.1f um2" "cell area" $cell_area]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    lappend lines [format "%-36s %10.1f %%" "utilization" [expr {100 * $placed_area / $core_area}]]

    set report [open $prefix.txt w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
    if {$slvt_fraction > $max_slvt_fraction} {
        error "SLVT holds [format %.1f [expr {100 * $slvt_fraction}]]% of the cells, above [expr {100 * $max_slvt_fraction}]%"
    }

    report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.setup_ss.rpt
    report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.hold_ff.rpt
    report_checks -path_delay min -scenes ss -group_path_count 5 -digits 1 > $prefix.hold_ss.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
}

proc write_stage_db {prefix} {
    write_db $prefix.odb.tmp
    file rename -force $prefix.odb.tmp $prefix.odb
}

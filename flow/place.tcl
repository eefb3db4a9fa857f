# Timing-driven global placement, repair and detailed placement of grimma_tc

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
set start [clock seconds]

proc step_done {name} {
    global start
    puts "Step $name done at [expr {[clock seconds] - $start}] s"
}

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
read_timing_views ss
read_sdc $func_sdc
set_wire_parasitics

# Repair starts in LVT; SLVT is let in for setup repair only
set_dont_use [get_lib_cells $dont_use_cells]
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Global placement
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_padding -pad_right $place_padding
step_done "global placement"

# Scan inputs
# Until the chains are stitched, SI is tied low. The floorplan's tie cells
# served flops in name order; they are replaced by one tie cell for the flops
# of each 10 um square, placed at their middle.
set db [ord::get_db]
foreach inst [$block getInsts] {
    if {[string match scan_tie_* [$inst getName]]} {
        set net [[$inst findITerm [lindex $tie_low 1]] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}
set square [expr {10 * [$block getDbUnitsPerMicron]}]
set squares {}
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in ne "NULL"} {
        lassign [$inst getLocation] x y
        dict lappend squares "[expr {$x / $square}] [expr {$y / $square}]" $scan_in
    }
}
set tie_master [$db findMaster [lindex $tie_low 0]]
set index 0
dict for {key pins} $squares {
    set tie [odb::dbInst_create $block $tie_master scan_tie_$index]
    set net [odb::dbNet_create $block scan_tie_$index]
    [$tie findITerm [lindex $tie_low 1]] connect $net
    set x 0
    set y 0
    foreach pin $pins {
        $pin connect $net
        lassign [[$pin getInst] getLocation] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    $tie setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $tie setPlacementStatus PLACED
    incr index
}
puts "Scan tie cells: $index"
estimate_parasitics -placement

# Port buffers
# buffer_ports passes over inputs under case analysis, so the test controls
# get theirs by hand.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_buffer
}

# Electrical repair
# The scan enable and test mode nets are repaired as free signals, since they
# switch in shift mode and case analysis hides their slews. The functional
# constraints are read again afterwards.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_repair_limits
repair_design
read_sdc $func_sdc
step_done "electrical repair"

# Setup repair
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $dont_use_cells]
repair_timing -setup -setup_margin $setup_margin_ps
step_done "setup repair"

# Legal placement
# The channel blockages only guide the global placer. The legalizer would
# read them as full blockages, so they go first.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
step_done "detailed placement"

# Reports at the slow corner, functional mode
set prefix $build_dir/3_place
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} -digits 1 > $prefix.paths.rpt
report_check_types -max_slew -max_capacitance -violators > $prefix.electrical.rpt

set counts {cells 0 macros 0 taps 0 ties 0 buffers 0 inverters 0 flops 0 slvt 0}
set area {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set kind [expr {[$master isBlock] ? "macros" : [string match TAPCELL* $name] ? "taps" : "cells"}]
    dict incr counts $kind
    dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / 1e6}]
    if {$kind ne "cells"} {
        continue
    }
    if {[string match TIE* $name]} { dict incr counts ties }
    if {[string match BUF* $name] || [string match HB* $name]} { dict incr counts buffers }
    if {[string match INV* $name]} { dict incr counts inverters }
    if {[string match SDF* $name] || [string match DFF* $name]} { dict incr counts flops }
    if {[string match *_ASAP7_75t_SL $name]} { dict incr counts slvt }
}
set slvt_fraction [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set utilization [expr {([dict get $area cells] + [dict get $area taps] + [dict get $area macros]) / $core_area}]

set report [open $prefix.txt w]
puts $report [format "%-36s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-36s %10.1f ps" "total negative setup slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "%-36s %10.1f ps" "worst hold slack, ideal clocks" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
dict for {key value} $counts {
    puts $report [format "%-36s %10d" $key $value]
}
puts $report [format "%-36s %10.1f %%" "slvt share of cells" [expr {100 * $slvt_fraction}]]
dict for {key value} $area {
    puts $report [format "%-36s %10.1f um2" "$key area" $value]
}
puts $report [format "%-36s %10.1f %%" "utilization" [expr {100 * $utilization}]]
close $report
puts [exec cat $prefix.txt]
if {$slvt_fraction > $max_slvt_fraction} {
    puts "Warning: SLVT holds [format %.1f [expr {100 * $slvt_fraction}]]% of the cells, above [expr {100 * $max_slvt_fraction}]%"
}

write_db $prefix.odb.tmp
file rename -force $prefix.odb.tmp $prefix.odb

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
repair_design

# Scan-enable and test-mode nets split by location
# Repair drove route-06's scan-enable nets with one BUFx24 for 44 to 79 SE
# pins each. Routed on M2 and M3 through about 190 vias, such a net read up to
# 3.5 times the slew of its placement estimate (net9420: 96 ps estimated,
# 339.0 ps at FF after routing, against the 320 ps limit), since the wire and
# not the driver set it (22 ps at the BUFx24's output); the median over these
# nets was 1.8 times. So each net of the two trees with more than
# split_max_loads loads is split: its loads are halved by location, across
# the longer side of their bounding box, until each group is small enough,
# and each group gets a buffer at its centre. A group's wire is then a few
# micrometres long, and its slew is mostly the buffer's.
set split_max_loads 16
set split_buffer BUFx4_ASAP7_75t_L
proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Groups of at most max entries from a list of {pin x y}
proc split_by_location {entries max} {
    if {[llength $entries] <= $max} {
        return [list $entries]
    }
    set xs [lsort -integer [lmap entry $entries {lindex $entry 1}]]
    set ys [lsort -integer [lmap entry $entries {lindex $entry 2}]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $index $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $max] \
        [split_by_location [lrange $sorted $half end] $max]]
}
set tree_nets {}
foreach port {scan_en test_mode} {
    set pending [list [get_nets $port]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $tree_nets [get_full_name $net]]} {
            continue
        }
        dict set tree_nets [get_full_name $net] $net
        foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $pin]
            if {[string match BUF* [get_property $cell ref_name]]} {
                foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                    lappend pending [get_nets -of_objects $output]
                }
            }
        }
    }
}
set split_nets 0
set split_buffers 0
set units [$block getDbUnitsPerMicron]
# Only the end loads are grouped. Repair built each tree as a chain of
# BUFx24 repeaters (19 deep in route-06, each with 44 to 79 SE pins), and
# the chain's next buffer stays on its net, so that the chain gets no deeper.
dict for {name net} $tree_nets {
    set entries {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        lappend entries [list $pin {*}[pin_location $pin]]
    }
    if {[llength $entries] <= $split_max_loads} {
        continue
    }
    foreach group [split_by_location $entries $split_max_loads] {
        set x 0
        set y 0
        foreach entry $group {
            incr x [lindex $entry 1]
            incr y [lindex $entry 2]
        }
        set count [llength $group]
        insert_buffer -net $net -load_pins [lmap entry $group {lindex $entry 0}] -buffer_cell $split_buffer \
            -location [list [expr {double($x) / $count / $units}] [expr {double($y) / $count / $units}]] \
            -buffer_name split_buffer -net_name split_net
        incr split_buffers
    }
    incr split_nets
}
puts "Scan-enable and test-mode nets split by location: $split_nets, with $split_buffers buffers"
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

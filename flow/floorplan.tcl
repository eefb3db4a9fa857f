# Outline, scan flops, macros, pins, taps and power grid of grimma_tc

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design
read_timing_views ss

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc dbu {value} {
    global dbu
    expr {round($value * $dbu)}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

# Synthesized cell area, kept with the database for the floorplan check
set synth_cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set synth_cell_area [expr {$synth_cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
odb::dbDoubleProperty_create $block synth_cell_area $synth_cell_area

# Synthesis buffers go; repair buffers the placed nets afresh
remove_buffers

# Outline
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Full scan
# Each flop becomes the SDFH of its drive with SE on scan_en. Until the chains
# are stitched, SI is tied low, here one tie cell for 16 flops in name order;
# placement regroups them by place.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQN(x[0-9])_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} {
        lappend flops [list [$inst getName] $drive]
    }
}
set flops_per_tie 16
set scan_flops 0
foreach entry [lsort -dictionary -index 0 $flops] {
    lassign $entry name drive
    set old [$block findInst $name]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$old findITerm $pin] getNet]
    }
    odb::dbInst_destroy $old
    set new [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_L] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$new findITerm $pin] connect $net
        }
    }
    [$new findITerm SE] connect $scan_enable
    if {$scan_flops % $flops_per_tie == 0} {
        set tie_name scan_tie_[expr {$scan_flops / $flops_per_tie}]
        set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_low 0]] $tie_name]
        set tie_net [odb::dbNet_create $block $tie_name]
        [$tie findITerm [lindex $tie_low 1]] connect $tie_net
    }
    [$new findITerm SI] connect $tie_net
    incr scan_flops
}
puts "Scan flops: $scan_flops"

# Macros, found by master and ordered by their index in the RTL
proc macros_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}
}

proc parent_of {inst} {
    join [lrange [split [$inst getName] .] 0 end-2] .
}

# A 256x64 macro beside a 256x34 in one protection bank holds that bank's
# line bits; the other four are the tag ways.
set bundle_macros [macros_of fakeram_256x128]
set protect_tag_macros [macros_of fakeram7_256x34]
set bank_parents [lmap inst $protect_tag_macros {parent_of $inst}]
set tag_macros {}
set protect_bit_macros {}
foreach inst [macros_of fakeram_256x64] {
    if {[parent_of $inst] in $bank_parents} {
        lappend protect_bit_macros $inst
    } else {
        lappend tag_macros $inst
    }
}
if {[llength $bundle_macros] != 8 || [llength $tag_macros] != 4
    || [llength $protect_tag_macros] != 2 || [llength $protect_bit_macros] != 2} {
    error "expected 8 bundle, 4 tag and 2 + 2 protection macros, found [llength $bundle_macros], [llength $tag_macros], [llength $protect_tag_macros] and [llength $protect_bit_macros]"
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %-60s %-17s %-3s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orientation [um [$box xMin]] [um [$box yMin]]]
}

set macro_width [um [[[lindex $bundle_macros 0] getMaster] getWidth]]
set bundle_height [um [[[lindex $bundle_macros 0] getMaster] getHeight]]
set tag_height [um [[[lindex $tag_macros 0] getMaster] getHeight]]

# Bundle columns, from the west: each pair has its first column mirrored with
# pins east and its second unmirrored with pins west, facing one channel, and
# the two pairs stand back to back.
set column_x [snap_up [expr {$core_left + $west_band}] $grid_x]
set columns {}
foreach pair {0 1} {
    lappend columns [list $column_x MY]
    set column_x [snap_up [expr {$column_x + $macro_width + $pair_channel}] $grid_x]
    lappend columns [list $column_x R0]
    set column_x [snap_up [expr {$column_x + $macro_width}] $grid_x]
}
set bundle_right $column_x

# Bundle b lies in pair b / 4, column b mod 2 of the pair, row (b mod 4) / 2
set row_y(0) [snap_up [expr {$core_bottom + $south_band}] $grid_y]
set row_y(1) [snap_up [expr {$row_y(0) + $bundle_height}] $grid_y]
set bundle_top [expr {$row_y(1) + $bundle_height}]
set index 0
foreach inst $bundle_macros {
    lassign [lindex $columns [expr {2 * ($index / 4) + $index % 2}]] x orientation
    place_at $inst $x $row_y([expr {($index % 4) / 2}]) $orientation
    incr index
}

# Tag row: way w on top of bundle column w, in its orientation
set tag_y [snap_up $bundle_top $grid_y]
set tag_top [expr {$tag_y + $tag_height}]
foreach inst $tag_macros column $columns {
    lassign $column x orientation
    place_at $inst $x $tag_y $orientation
}

# Protection strip: bank 0 stacked up from the south corner, bank 1 down from
# the top, each macro a few microns in from the east edge with pins west
set bank0_y [snap_up [expr {$core_bottom + $south_corner_height}] $grid_y]
set bank1_top [expr {$core_top - $top_gap}]
set protect_y $bank0_y
foreach inst [list [lindex $protect_bit_macros 0] [lindex $protect_tag_macros 0]] {
    set x [snap_down [expr {$core_right - $east_gap - [um [[$inst getMaster] getWidth]]}] $grid_x]
    place_at $inst $x $protect_y R0
    set protect_y [snap_up [expr {$protect_y + [um [[$inst getMaster] getHeight]]}] $grid_y]
}
set store_gap_bottom $protect_y
set protect_y $bank1_top
foreach inst [list [lindex $protect_bit_macros 1] [lindex $protect_tag_macros 1]] {
    set x [snap_down [expr {$core_right - $east_gap - [um [[$inst getMaster] getWidth]]}] $grid_x]
    set protect_y [snap_down [expr {$protect_y - [um [[$inst getMaster] getHeight]]}] $grid_y]
    place_at $inst $x $protect_y R0
}
set store_gap_top $protect_y

# Keep-outs around every macro
foreach inst [concat $bundle_macros $tag_macros $protect_tag_macros $protect_bit_macros] {
    odb::dbBox_create $inst [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
}

# The pair channels hold the first aligner stage and the macros' hold
# buffers, so general logic may fill them only to half.
foreach pair {0 1} {
    set left [expr {[lindex $columns [expr {2 * $pair}] 0] + $macro_width + $macro_halo}]
    set right [expr {[lindex $columns [expr {2 * $pair + 1}] 0] - $macro_halo}]
    create_blockage -region [list $left $row_y(0) $right $tag_top] -max_density $channel_density
}

# Pins, by bus, near their logic
proc port_bits {base} {
    global block
    if {[$block findBTerm $base] ne "NULL"} {
        return [list $base]
    }
    set prefix "$base\["
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set bit [string range $name [string length $prefix] end-1]
        if {[string first $prefix $name] == 0 && [string is integer -strict $bit]} {
            lappend bits [list $bit $name]
        }
    }
    if {![llength $bits]} {
        error "no port named $base"
    }
    lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}
}

proc ports_of {bases} {
    concat {*}[lmap base $bases {port_bits $base}]
}

# Spread the pins evenly between two points of an edge, each on a track
proc place_edge_pins {names edge from to} {
    global block die_width die_height pin_length pin_layer_horizontal pin_layer_vertical
    set layer_name [expr {$edge in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [um [$layer getWidth]]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    set step [expr {($to - $from) / [llength $names]}]
    if {$step < 2 * [um $pitch]} {
        error "[llength $names] pins do not fit on the $edge edge between $from and $to"
    }
    set index 0
    foreach name $names {
        set along [dbu [expr {$from + ($index + 0.5) * $step}]]
        set along [um [expr {$first + round(double($along - $first) / $pitch) * $pitch}]]
        switch $edge {
            west  { set location [list [expr {$pin_length / 2}] $along]; set size [list $pin_length $width] }
            east  { set location [list [expr {$die_width - $pin_length / 2}] $along]; set size [list $pin_length $width] }
            south { set location [list $along [expr {$pin_length / 2}]]; set size [list $width $pin_length] }
            north { set location [list $along [expr {$die_height - $pin_length / 2}]]; set size [list $width $pin_length] }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
        incr index
    }
}

# West: bundles along the bundle columns, fetch requests beside the tag row
place_edge_pins [ports_of {bundle_data bundle_valid bundle_ready bundle_hit bundle_addr bundle_page bundle_gen}] \
    west [expr {$row_y(0) + 1}] [expr {$bundle_top - 1}]
place_edge_pins [ports_of {fetch_valid fetch_ready fetch_seq fetch_pc fetch_ctx fetch_page fetch_gen}] \
    west [expr {$tag_y + 1}] [expr {$core_top - 2}]

# North: lines over the bundle columns, firmware operations over the strip
place_edge_pins [ports_of {fill_line_valid fill_line_ready fill_line_addr fill_line_data}] \
    north [expr {$core_left + $west_band}] [expr {$bundle_right - 1}]
place_edge_pins [ports_of {fill_inst_valid fill_inst_ready fill_inst_op fill_inst_data}] \
    north [expr {$bundle_right + 1}] [expr {$core_right - 2}]

# East: stores, between the two protection banks
place_edge_pins [ports_of {store0_valid store0_ready store0_line store1_valid store1_ready store1_line}] \
    east [expr {$store_gap_bottom + 1}] [expr {$store_gap_top - 1}]

# South: clk at the middle with the core reset and test controls beside it,
# the core scan chains to the west of them, and the APB side and page
# reports in the south corner
set scan_chains [llength [port_bits scan_in]]
set scan_ports {}
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
    lappend scan_ports scan_in\[$chain\] scan_out\[$chain\]
}
set middle [expr {$die_width / 2}]
place_edge_pins $scan_ports south [expr {$core_left + $west_band}] [expr {$middle - 6}]
place_edge_pins {scan_en test_mode rst_n} south [expr {$middle - 4}] [expr {$middle - 0.5}]
place_edge_pins {clk} south [expr {$middle - 0.2}] [expr {$middle + 0.2}]
place_edge_pins [concat pclk presetn scan_in\[[expr {$scan_chains - 1}]\] scan_out\[[expr {$scan_chains - 1}]\] \
    [ports_of {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}] \
    [ports_of {report_valid report_ready report_page report_gen}]] \
    south [expr {$bundle_right + 1}] [expr {$core_right - 1}]

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place in the floorplan"
    }
}

# Taps and end caps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/pdn.tcl

# Report
set core_area [expr {$core_width * $core_height}]
set macro_area 0.0
foreach inst [concat $bundle_macros $tag_macros $protect_tag_macros $protect_bit_macros] {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
}
set report [open $build_dir/2_floorplan.txt w]
puts $report [format "%-36s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-36s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-36s %10.3f" "die aspect" [expr {$die_height / $die_width}]]
puts $report [format "%-36s %10.1f um2" "synthesized cell area" $synth_cell_area]
puts $report [format "%-36s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-36s %10.2f %%" "starting utilization" [expr {100 * ($synth_cell_area + $macro_area) / $core_area}]]
puts $report [format "%-36s %10d" "scan flops" $scan_flops]
close $report

write_db $build_dir/2_floorplan.odb.tmp
file rename -force $build_dir/2_floorplan.odb.tmp $build_dir/2_floorplan.odb

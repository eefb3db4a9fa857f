# Read-back of a design's hand-off views at one corner against its own timing

source [file join [file dirname [info script]] .. flow setup.tcl]
if {[info exists ::env(HANDOFF_KIT)] && $::env(HANDOFF_KIT) ne ""} {
    source $::env(HANDOFF_KIT)
}
set_thread_count $threads

set corner $::env(HANDOFF_CORNER)
set name $::env(HANDOFF_NAME)
set handoff_dir $build_dir/handoff
set check_dir $handoff_dir/check
file mkdir $check_dir
set block_file $check_dir/${corner}_block.txt

# Ports and the clock that times each
set ports {
    fetch_pc[0]     input   clk
    store0_line[0]  input   clk
    bundle_data[0]  output  clk
    apb_prdata[0]   output  pclk
}
set periods {clk 1250 pclk 10000}

# The model's output tables are looked up at this load, the constraints'
# set_load on every output.
set output_load 5

# Both sides come from the same timer, so they differ only by the table
# lookup at the load above and the model's rounding, well under 1 ps in the
# runs. A hundredth of a clk cycle is far below a fault that matters.
set tolerance_ps 2.0

proc ps {seconds} {
    expr {$seconds * 1e12}
}

# Arc of one path end, in ps, as write_timing_model defines it: setup and
# hold from the input's edge to the register's clock pin, clock to output
# from the clock's edge at the port. The model has one clock-to-output arc
# for both the late and the early path.
proc arc_of {path_end kind} {
    set data [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
    switch $kind {
        setup  { ps [expr {$data - [$path_end target_clk_delay] + [$path_end margin]}] }
        hold   { ps [expr {[$path_end target_clk_delay] + [$path_end margin] - $data}] }
        default { ps [$path_end data_arrival_time] }
    }
}

# The worst arc over every register that the port reaches
proc port_arcs {} {
    global ports
    set arcs {}
    foreach {port direction clock} $ports {
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                foreach {kind side} {setup max hold min} {
                    set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                        -group_path_count 1000 -endpoint_path_count 1]
                    if {![llength $ends]} {
                        error "no $kind path from $port ($edge)"
                    }
                    set worst [tcl::mathfunc::max {*}[lmap end $ends {arc_of $end $kind}]]
                    lappend arcs [list $port $kind $edge $clock $worst]
                }
            } else {
                foreach {kind side} {clock-to-out-max max clock-to-out-min min} {
                    set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side]
                    if {![llength $ends]} {
                        error "no $side path to $port ($edge)"
                    }
                    lappend arcs [list $port $kind $edge $clock [arc_of [lindex $ends 0] $kind]]
                }
            }
        }
    }
    return $arcs
}

# Block side: the hand-off's database with its own parasitics, arcs to a
# file. write_timing_model leaves the on-chip variation derates out, so they
# are taken out here too.
if {$::env(HANDOFF_SIDE) eq "block"} {
    read_db $handoff_dir/$name.odb
    read_timing_views $corner
    set ::clock_tree_built 1
    read_sdc $handoff_dir/model_constraints/func.sdc
    read_spef $handoff_dir/${name}_$corner.spef
    unset_timing_derate
    set_load $output_load [all_outputs]
    set out [open $block_file.tmp w]
    foreach arc [port_arcs] {
        puts $out $arc
    }
    close $out
    file rename -force $block_file.tmp $block_file
    puts "block arcs at $corner: $block_file"
    exit 0
}

# Model side: the abstract and the Liberty (HANDOFF_LIB, by default the
# hand-off's own) on a top stub, compared with the block side's file
set lib [expr {[info exists ::env(HANDOFF_LIB)] ? $::env(HANDOFF_LIB) : "$handoff_dir/${name}_$corner.lib"}]
set lef $handoff_dir/$name.lef
foreach file [list $lib $lef $block_file] {
    if {![file exists $file]} {
        error "no $file"
    }
}
read_lef $tech_lef
foreach cell_lef $cell_lefs {
    read_lef $cell_lef
}
read_lef $lef
read_liberty $lib
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$lef has no macro $design"
}

# Every pin of the abstract has a Liberty pin of the same direction, and no
# other. write_timing_model gives the supplies as plain input pins.
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
        dict set lef_pins [$mterm getName] input
    } else {
        dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
}
set channel [open $lib]
set text [read $channel]
close $channel
set lib_pins {}
foreach {- pin direction} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : (\w+);} $text] {
    dict set lib_pins $pin $direction
}
set pin_misses 0
foreach pin [lsort -unique [concat [dict keys $lef_pins] [dict keys $lib_pins]]] {
    set in_lef [expr {[dict exists $lef_pins $pin] ? [dict get $lef_pins $pin] : "none"}]
    set in_lib [expr {[dict exists $lib_pins $pin] ? [dict get $lib_pins $pin] : "none"}]
    if {$in_lef ne $in_lib} {
        puts "MISS pin $pin: $in_lef in the abstract, $in_lib in the Liberty"
        incr pin_misses
    }
}
puts "pins: [dict size $lef_pins] in the abstract ([join $supplies " and "] among them), [dict size $lib_pins] in the Liberty"
foreach supply $supplies {
    dict unset lef_pins $supply
}

# Stub top: every port of the block wired to a top port of its name
set buses {}
dict for {pin direction} $lef_pins {
    if {[regexp {^(.+)\[([0-9]+)\]$} $pin -> base bit]} {
        dict lappend buses $base $bit
        dict set directions $base $direction
    } else {
        dict set buses $pin {}
        dict set directions $pin $direction
    }
}
set stub $check_dir/stub.v
set out [open $stub w]
puts $out "module ${design}_stub ("
puts $out "    [join [dict keys $buses] ",\n    "]"
puts $out ");"
dict for {base bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $out "    [dict get $directions $base] $range$base;"
}
puts $out "    $design u_block ("
puts $out "        [join [lmap base [dict keys $buses] {string cat ".$base" "($base)"}] ",\n        "]"
puts $out "    );"
puts $out "endmodule"
close $out
read_verilog $stub
link_design ${design}_stub

# The block placed and locked (FIXED in DEF) in a die 10 um larger on every side
set block_width [expr {[$master getWidth] / 1000.0}]
set block_height [expr {[$master getHeight] / 1000.0}]
set die [list 0 0 [expr {$block_width + 20}] [expr {$block_height + 20}]]
initialize_floorplan -site $site -die_area $die -core_area $die
source $platform_dir/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location {10 10} -orientation R0
set inst [[ord::get_db_block] findInst u_block]
$inst setPlacementStatus LOCKED
set box [$inst getBBox]
puts "stub: u_block fixed at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}], [llength [$inst getITerms]] pins"

dict for {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
foreach {port direction clock} $ports {
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
        set_load $output_load [get_ports $port]
    }
}

# Compare
set channel [open $block_file]
set block_arcs [split [string trim [read $channel]] \n]
close $channel
set model_arcs [port_arcs]
set misses $pin_misses
puts [format "\n%s at %s, tolerance %.1f ps (%s)" $name [string toupper $corner] $tolerance_ps [file tail $lib]]
puts [format "%-16s %-16s %-5s %-5s %10s %10s %8s" port arc edge clock "block ps" "model ps" "diff"]
foreach block_arc $block_arcs model_arc $model_arcs {
    lassign $block_arc port kind edge clock block_value
    lassign $model_arc model_port model_kind model_edge - model_value
    if {[list $port $kind $edge] ne [list $model_port $model_kind $model_edge]} {
        error "the block's arcs in $block_file do not follow the check's ports; run the block side again"
    }
    set difference [expr {$model_value - $block_value}]
    set verdict ""
    if {$kind eq "clock-to-out-min"} {
        set verdict shown
    } elseif {abs($difference) > $tolerance_ps} {
        set verdict MISS
        incr misses
    }
    puts [format "%-16s %-16s %-5s %-5s %10.2f %10.2f %8.2f %s" $port $kind $edge $clock $block_value $model_value $difference $verdict]
}
puts "The early clock-to-output is shown, not judged: the model has one clock-to-output arc, the late one."
if {$misses} {
    puts "check_handoff: $misses misses for $name at $corner"
    exit 1
}
set judged [llength [lsearch -all -inline -not -index 1 $model_arcs clock-to-out-min]]
puts "check_handoff: $name at $corner: $judged arcs within $tolerance_ps ps, pins agree"

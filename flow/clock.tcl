# Clock trees of grimma_tc, then timing repair at both corners

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/report.tcl
set_thread_count $threads
set start [clock seconds]

read_db $build_dir/3_scan.odb
set block [ord::get_db_block]
read_timing_views {ss ff}
read_sdc $func_sdc
set_wire_parasitics

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and above; M5's values come much nearer.
set_wire_rc -clock -layer M5

# The tree is LVT
set_dont_use [get_lib_cells $dont_use_cells]
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# Scan port buffers
# The chains are stitched after placement buffered the ports, so each scan
# input and output gets a port buffer of its own here. A chain ends on a flop
# output that may also drive logic.
set db [ord::get_db]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction chain]} {
        continue
    }
    set chain_net [$bterm getNet]
    $bterm disconnect
    $chain_net rename [expr {$direction eq "in" ? "scan_chain_start" : "scan_chain_end"}]_$chain
    set port_net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] scan_${direction}_buffer_$chain]
    if {$direction eq "in"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $chain_net
    } else {
        [$buffer findITerm A] connect $chain_net
        [$buffer findITerm Y] connect $port_net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
}

# Macro clock pins
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their pins come off the clock net here and are hung
# on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend macro_clocks [list $pin [$pin getNet]]
        $pin disconnect
    }
}
puts "Macro clock pins taken off: [llength $macro_clocks]"

# Clock gates
# The tree builder gives each gate's registers a tree of their own and hangs
# the gates on a tree apart from the registers'. With ICGx1, whose output
# drives the root of that tree through 20 ps of slew, the gated registers
# spread 121 ps at SS in the route-03 run against the tree's 40 ps target;
# ICGx4 brought the spread to 102 ps on the same placement (runs/cts-02).
set clock_gate_master ICGx4_ASAP7_75t_L
set resized 0
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster $clock_gate_master]
        incr resized
    }
}
puts "Clock gates resized to $clock_gate_master: $resized"

# Trees of clk and pclk
# The gates are clustered in tens within 60 um, where the default put them in
# fours within 176 um, with long wires up to each cluster: the mean arrival at
# SS fell from 455 to 419 ps (runs/cts-02).
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -macro_clustering_size 10 -macro_clustering_max_diameter 60
step_done "clock tree"

# Registers on branch nets
# The tree builder can leave a register on a net that otherwise drives tree
# buffers. In route-05, u_counters.event_reg[5] hung on a level-four net
# 44 um from its driver, with 13 leaf buffers as the other loads, and its
# clock pin read 62.0 ps of slew at TT against sign-off's 60 ps; the SL twin
# of that driver still left 60.1 ps, since the wire sets it. Each such
# register moves to the output net of the nearest leaf buffer on its net,
# which is where the tree builder puts every other register; the balancing
# below then treats it with that leaf.
proc clock_pin_of_register {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isSequential] && ![string match ICG* [$master getName]]
        && [[$iterm getMTerm] getName] eq "CLK"}]
}
proc drives_register_clocks {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [clock_pin_of_register $iterm]} {
            return 1
        }
    }
    return 0
}
set moved_registers 0
foreach net [$block getNets] {
    set leaves {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [drives_register_clocks $output]} {
                lappend leaves $inst
            }
        } elseif {[clock_pin_of_register $iterm]} {
            lappend registers $iterm
        }
    }
    if {![llength $leaves] || ![llength $registers]} {
        continue
    }
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        set nearest NULL
        set best inf
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $leaf
            }
        }
        set target [[$nearest findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $target
        puts [format "Register %s moved from branch net %s to leaf net %s (%.1f um from its buffer)" \
            [[$iterm getInst] getName] [$net getName] [$target getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
        incr moved_registers
    }
}
puts "Registers moved from branch nets to leaf nets: $moved_registers"

# Registers far from their leaf buffer
# Sink clustering can leave a few registers of a gated tree in a cluster of
# their own far apart. In route-06, clknet_leaf_15_u_fetch_queue.output_clk
# ran 164 um along the west edge to six bundle_data registers, up to 88 um
# from its buffer and 2 to 13 um from another leaf buffer of the same gate,
# and its clock pins read 54.7 ps of slew at TT (59.7 ps under the updated
# kit, against sign-off's 60 ps). A register more than far_register_um from
# its leaf buffer moves to the nearest leaf buffer of the same tree when that
# one is less than half as far; the leaves of one tree are balanced alike.
set far_register_um 40
set units [$block getDbUnitsPerMicron]
set tree_leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_(.+)$} [$output getName] -> root]} {
        continue
    }
    dict lappend tree_leaves $root $inst
}
set moved_far 0
dict for {root buffers} $tree_leaves {
    foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        lassign [$buffer getLocation] buffer_x buffer_y
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || ![clock_pin_of_register $iterm]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
            if {$distance <= $far_register_um * $units} {
                continue
            }
            set nearest NULL
            set best inf
            foreach other $buffers {
                lassign [$other getLocation] other_x other_y
                set other_distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$other_distance < $best} {
                    set best $other_distance
                    set nearest $other
                }
            }
            if {$nearest eq $buffer || $best * 2 >= $distance} {
                continue
            }
            set target [[$nearest findITerm Y] getNet]
            $iterm disconnect
            $iterm connect $target
            puts [format "Register %s moved from leaf net %s (%.1f um from its buffer) to %s (%.1f um)" \
                [[$iterm getInst] getName] [$net getName] [expr {$distance / double($units)}] \
                [$target getName] [expr {$best / double($units)}]]
            incr moved_far
        }
    }
}
puts "Registers moved to a nearer leaf of their tree: $moved_far"

# Leaf nets below a clock net: nets reached through buffers only that clock
# at least one flop
proc tree_leaf_nets {net} {
    set leaves {}
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            set output [[[$iterm getInst] findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend leaves {*}[tree_leaf_nets $output]
            }
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            incr flops
        }
    }
    if {$flops} {
        lappend leaves $net
    }
    return $leaves
}

# Each macro is clocked about one buffer stage ahead of the registers around
# it: its buffer hangs on the net two levels above the leaf nearest its pin,
# beside that leaf's parent buffer, and drives the wire to the pin. The
# macros' inputs need 50 ps of hold, and with the macros on the leaves' level
# 393 of the clock stage's 3,178 hold buffers in route-04 served macro inputs.
# Hung at the pin instead, the long wire slowed the other loads of that net
# (runs/cts-02, trial c2).
set macro_buffer BUFx16f_ASAP7_75t_L
set index 0
foreach entry $macro_clocks {
    lassign $entry pin net
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf_buffer NULL
    set best_distance inf
    foreach leaf [tree_leaf_nets $net] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set leaf_buffer [$driver getInst]
        }
    }
    if {$leaf_buffer eq "NULL"} {
        error "no leaf of the clock tree found for [[$pin getInst] getName]"
    }
    set tap [[[$leaf_buffer findITerm A] getNet] getFirstOutput]
    if {$tap eq "NULL" || ![string match BUF* [[[$tap getInst] getMaster] getName]]} {
        error "the leaf [$leaf_buffer getName] of [[$pin getInst] getName] has no buffer above it"
    }
    set tap [$tap getInst]
    set parent [[$tap findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $macro_buffer] clkbuf_macro_$index]
    set macro_net [odb::dbNet_create $block clknet_macro_$index]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $macro_net
    $pin connect $macro_net
    $buffer setLocation {*}[$tap getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "Macro %s clocked by %s from %s" [[$pin getInst] getName] [$buffer getName] [$parent getName]]
    incr index
}

# Clock port buffers
# The port's driver would otherwise see the wire from the pin up to the
# tree's first buffers in the middle of the block: each clock gets a buffer
# at its pin.
foreach clock_port {clk pclk} {
    set bterm [$block findBTerm $clock_port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net $clock_port \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name ${clock_port}_port_buffer -net_name ${clock_port}_root
    # insert_buffer may number the names that it is given
    foreach iterm [[$bterm getNet] getITerms] {
        [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
    }
}

# Latency balancing
# The tree builder balances the gated branches coarsely: whole gates' worth
# of registers arrive 40 to 80 ps before the rest. Each register's balancing
# point is the clock gate above it or, with none, the leaf buffer that drives
# it. A point whose registers arrive early on average gets buffers ahead of its
# clock pin, one round at a time, until its mean is within half a buffer of
# the target: the arrival that three quarters of its clock's registers reach.
# A later target adds latency to more registers for little less skew.
proc clock_balance_points {} {
    set block [ord::get_db_block]
    set points {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        set point NULL
        set leaf NULL
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set driver_inst [$driver getInst]
            set driver_master [[$driver_inst getMaster] getName]
            if {[string match ICG* $driver_master]} {
                set point [$driver_inst findITerm CLK]
                break
            }
            if {![string match BUF* $driver_master]} {
                break
            }
            if {$leaf eq "NULL"} {
                set leaf [$driver_inst findITerm A]
            }
            set net [[$driver_inst findITerm A] getNet]
        }
        if {$point eq "NULL"} {
            set point $leaf
        }
        if {$point ne "NULL"} {
            dict lappend points [[$point getInst] getName]/[[$point getMTerm] getName] [$inst getName]/CLK
        }
    }
    return $points
}

proc balance_clock_tree {buffer_master step_ps target_quantile max_rounds} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inserted 0
    for {set round 0} {$round < $max_rounds} {incr round} {
        estimate_parasitics -placement
        set means {}
        set clock_of {}
        set arrivals {}
        dict for {point pins} [clock_balance_points] {
            set sum 0.0
            set clock [get_name [lindex [get_property [get_pins [lindex $pins 0]] clocks] 0]]
            foreach pin $pins {
                set arrival [get_property [get_pins $pin] arrival_max_rise]
                set sum [expr {$sum + $arrival}]
                dict lappend arrivals $clock $arrival
            }
            dict set clock_of $point $clock
            dict set means $point [expr {$sum / [llength $pins]}]
        }
        if {$round == 0} {
            set targets {}
            dict for {clock values} $arrivals {
                set values [lsort -real $values]
                dict set targets $clock [lindex $values [expr {int($target_quantile * ([llength $values] - 1))}]]
            }
        }
        set count 0
        dict for {point mean} $means {
            if {[dict get $targets [dict get $clock_of $point]] - $mean < 0.5 * $step_ps} {
                continue
            }
            lassign [split $point /] inst_name pin_name
            set inst [$block findInst $inst_name]
            set net [[$inst findITerm $pin_name] getNet]
            lassign [$inst getLocation] x y
            set name clkbal_$inserted
            insert_buffer -buffer_cell $buffer_master -net [$net getName] -load_pins [get_pins $point] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $name -net_name ${name}_net
            [[$inst findITerm $pin_name] getNet] setSigType CLOCK
            incr count
            incr inserted
        }
        puts [format "Clock balance round %d: targets %s ps, %d buffers added" $round $targets $count]
        if {$count == 0} {
            break
        }
    }
    return $inserted
}
set ::clock_tree_built 1
read_sdc $func_sdc
puts "Clock balance buffers: [balance_clock_tree BUFx4_ASAP7_75t_L 20 0.75 8]"
detailed_placement

# Port budgets count from the clock arrival at the registers, so the
# constraints are read again over the built tree.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# Timing repair, both corners
# SLVT is let in, but flops, latches and clock gates stay LVT. The scan
# enable is left free, so that shift paths get hold repair too. test_mode
# stays at 0, since its reset bypass would put rst_n on the core clock's
# paths, which only the shift mode's slow clocks see.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells $dont_use_cells]
set_dont_use [get_lib_cells {*DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}]
# The platform's bar on fractional drives also takes the HB delay cells, but
# hold repair needs them: with plain buffers alone it ran out of buffers
# (RSZ-0060) after 10,000 of them, mostly on scan inputs.
unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
unset_case_analysis [get_ports scan_en]

# The scan chains load flop outputs that placement repaired without them
repair_design
step_done "electrical repair"

# Setup keeps 30 ps for the kit-update ECO. Hold is repaired again at global
# routing and on extracted parasitics, so it keeps only 5 ps here.
set setup_margin_ps 30
set hold_margin_ps 5
repair_timing -setup -setup_margin $setup_margin_ps
step_done "setup repair"
repair_timing -hold -hold_margin $hold_margin_ps
step_done "hold repair"

detailed_placement
check_placement
global_connect
read_sdc $func_sdc
estimate_parasitics -placement
step_done "detailed placement"

set prefix $build_dir/4_cts
write_stage_report $prefix
set clock_report [open $prefix.clock.rpt w]
foreach corner {ss ff} {
    puts $clock_report "Corner $corner"
    puts $clock_report [sta::redirect_string_begin][report_clock_latency -scenes $corner -digits 1][sta::redirect_string_end]
    puts $clock_report [sta::redirect_string_begin][report_clock_skew -setup -scenes $corner -digits 1][sta::redirect_string_end]
}
close $clock_report
puts [exec cat $prefix.clock.rpt]

write_stage_db $prefix

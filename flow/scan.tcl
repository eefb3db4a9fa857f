# Scan chain stitching of grimma_tc by location

source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Placement ties
# Until now SI was tied low by one tie cell a square; the chains take those
# pins, so the ties go.
set ties 0
foreach inst [$block getInsts] {
    if {[string match scan_tie_* [$inst getName]]} {
        set net [[$inst findITerm [lindex $tie_low 1]] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr ties
    }
}
puts "Scan tie cells removed: $ties"

# Clock of each scan flop
# Walk back from the flop's clock pin through clock gates and buffers to a
# clock port. A gated clock belongs to its master.
proc clock_root {net} {
    global clock_roots
    set start [$net getName]
    if {[info exists clock_roots($start)]} {
        return $clock_roots($start)
    }
    set root ""
    for {set depth 0} {$depth < 32} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set root [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    set clock_roots($start) $root
    return $root
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock [clock_root [[$inst findITerm CLK] getNet]]
        if {$clock ni {clk pclk}} {
            error "scan flop [$inst getName] is clocked from '$clock', not from clk or pclk"
        }
        dict set flops [$inst getName] $clock
    }
}

# Scan enables
# Flops and clock gates take SE from the scan_en port, through its buffers
proc enable_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set input "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set input [[$iterm getInst] findITerm A]
            }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master]} {
        set enable [$inst findITerm SE]
        if {[$enable getNet] eq "NULL" || [enable_root [$enable getNet]] ne "scan_en"} {
            error "[$inst getName] ($master) does not take SE from scan_en"
        }
    }
}

# Synchronizers
# A first stage may feed only its second stage, so the two are kept next to
# each other on a chain, first stage first, and no chain ends on a first
# stage.
set second_of {}
dict for {name clock} $flops {
    if {[regsub {first_stage((\\\[[0-9]+\\\])?_reg)$} $name {second_stage\1} second]} {
        if {![dict exists $flops $second] || [dict get $flops $second] ne $clock} {
            error "synchronizer stage $name has no second stage $second on $clock"
        }
        dict set second_of $name $second
    }
}
puts "Synchronizer pairs: [dict size $second_of]"

# Units to order: a flop, or a synchronizer's two stages, at the first one's middle
set units {clk {} pclk {}}
set seconds [dict values $second_of]
dict for {name clock} $flops {
    if {$name in $seconds} {
        continue
    }
    set members [list $name]
    if {[dict exists $second_of $name]} {
        lappend members [dict get $second_of $name]
    }
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set gate ""
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [[$driver getInst] getName]
    }
    dict lappend units $clock [list $x $y $members $gate]
}

# Order of one chain
# A chain runs up the west half of its area and back down the east half, so
# that it starts and ends at the south edge beside its ports. Each half is
# cut into bands that are walked east and west in turn; the band height
# minimises the band length plus the steps within bands for evenly spread
# flops.
proc band_order {units upward} {
    if {[llength $units] == 0} {
        return {}
    }
    set xs [lmap unit $units {lindex $unit 0}]
    set ys [lmap unit $units {lindex $unit 1}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 0.5)}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $bottom, 0.5)}]
    set band [expr {min(max(sqrt(3.0 * $width * $height / [llength $units]), 1.08), 27.0)}]
    set bands {}
    foreach unit $units {
        dict lappend bands [expr {int(([lindex $unit 1] - $bottom) / $band)}] $unit
    }
    set order {}
    set eastward 1
    set keys [lsort -integer [dict keys $bands]]
    if {!$upward} {
        set keys [lreverse $keys]
    }
    foreach key $keys {
        set sorted [lsort -real -index 0 [dict get $bands $key]]
        if {!$eastward} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set eastward [expr {!$eastward}]
    }
    return $order
}

# The flops of one clock gate are kept together on a chain: a shift from one
# gate's branch of the clock tree into another's met hold only with buffers
# on most such links (1,638 of the 2,031 shift hold buffers in route-04's
# clock stage sat on the 1,871 links between branches).
proc chain_order {units} {
    set walk {}
    set gated {}
    foreach unit $units {
        if {[lindex $unit 3] eq ""} {
            lappend walk [lrange $unit 0 2]
        } else {
            dict lappend gated [lindex $unit 3] [lrange $unit 0 2]
        }
    }
    dict for {gate group} $gated {
        set x [expr {[tcl::mathop::+ {*}[lmap unit $group {lindex $unit 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap unit $group {lindex $unit 1}]] / [llength $group]}]
        lappend walk [list $x $y [concat {*}[lmap unit [band_order $group 1] {lindex $unit 2}]]]
    }
    set sorted [lsort -real -index 0 $walk]
    set half [expr {[llength $sorted] / 2}]
    set order [concat [band_order [lrange $sorted 0 $half-1] 1] [band_order [lrange $sorted $half end] 0]]
    concat {*}[lmap unit $order {lindex $unit 2}]
}

# Chains
# The clk flops are cut into eleven strips of equal flop count from west to
# east, matching the order of the core chains' ports on the south edge. The
# pclk flops form the last chain, whose ports lie in the south corner.
set scan_chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
set core_chains [expr {$scan_chains - 1}]
set core_units [lsort -real -index 0 [dict get $units clk]]
set core_flops [llength [lsearch -all [dict values $flops] clk]]
set chains {}
set strip {}
set taken 0
set chain 0
foreach unit $core_units {
    lappend strip $unit
    incr taken [llength [lindex $unit 2]]
    if {$taken >= ($chain + 1) * double($core_flops) / $core_chains - 0.5} {
        lappend chains [list clk [chain_order $strip]]
        set strip {}
        incr chain
    }
}
if {[llength $strip]} {
    lappend chains [list clk [chain_order $strip]]
}
lappend chains [list pclk [chain_order [dict get $units pclk]]]
if {[llength $chains] != $scan_chains} {
    error "built [llength $chains] chains for $scan_chains scan ports"
}

# The RTL ties scan_out low. A tie net that serves other pins too stays,
# under a name that frees the port's.
set tie_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm scan_out\[$chain\]]
    set net [$port getNet]
    if {$net ne "NULL" && $net ni $tie_nets} {
        lappend tie_nets $net
    }
    $port disconnect
}
set index 0
foreach net $tie_nets {
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
    } else {
        $net rename scan_out_tie_low_$index
        incr index
    }
}

# Stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
proc pin_xy {iterm} {
    global dbu
    set box [$iterm getBBox]
    list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

proc port_xy {name} {
    global block dbu
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain order instance clock inverted"
puts $chain_file "# inverted: 1 where the flop's QN carries the complement of the bit shifted in at scan_in"
set report [open $build_dir/3_scan.txt w]
puts $report [format "%-6s %-5s %7s %14s" chain clock flops "scan wire um"]
set longest 0
set chain 0
foreach entry $chains {
    lassign $entry clock names
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set previous [port_xy scan_in\[$chain\]]
    set length 0.0
    set order 0
    foreach name $names {
        set inst [$block findInst $name]
        set scan_input [$inst findITerm SI]
        $scan_input connect $net
        set here [pin_xy $scan_input]
        set length [expr {$length + [distance $previous $here]}]
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_net_${chain}_$order]
            $output connect $net
        }
        set previous [pin_xy $output]
        puts $chain_file "$chain $order $name $clock [expr {($order + 1) % 2}]"
        incr order
    }

    # The last QN net takes the port's name, as a buffered port's net does
    set port [$block findBTerm scan_out\[$chain\]]
    if {[llength [$net getBTerms]]} {
        error "chain $chain ends on a net that already drives a port"
    }
    $net rename scan_out\[$chain\]
    $port connect $net
    set length [expr {$length + [distance $previous [port_xy scan_out\[$chain\]]]}]
    puts $report [format "%-6d %-5s %7d %14.0f" $chain $clock $order $length]
    set longest [expr {max($longest, $order)}]
    incr chain
}
close $chain_file

# Every scan flop once on a chain, and no chain ending on a first stage
set stitched 0
set last_names {}
foreach entry $chains {
    incr stitched [llength [lindex $entry 1]]
    lappend last_names [lindex $entry 1 end]
}
if {$stitched != [dict size $flops]} {
    error "stitched $stitched of [dict size $flops] scan flops"
}
foreach name $last_names {
    if {[dict exists $second_of $name]} {
        error "a chain ends on the synchronizer stage $name"
    }
}
puts $report [format "%-12s %7d" "scan flops" $stitched]
puts $report [format "%-12s %7d" "longest" $longest]
close $report
puts [exec cat $build_dir/3_scan.txt]

# The flow works on the database; the netlist serves the shift simulation
write_db $build_dir/3_scan.odb.tmp
file rename -force $build_dir/3_scan.odb.tmp $build_dir/3_scan.odb
write_verilog $build_dir/3_scan.v

# Routing an ECO's changed nets with every other wire held as it stands
#
# OpenROAD's detailed router moves neighbouring wires and clock trunks while
# it routes a few nets on a routed database, whatever their wire type. Held
# here: in a scratch session read from the DEF, every net that is not to be
# routed gets its wires as special wires, which the router keeps as fixed
# shapes of that net. The changed nets are routed there, their wires are
# written out as the wire decoder gives them, and they are encoded again on
# the same nets of the repaired database, whose other wires are never taken
# off.

# Names of the nets in a file, one a line
proc read_net_names {path} {
    set names {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line ne ""} {
            dict set names $line 1
        }
    }
    close $file
    return $names
}

# The violations of a detailed-route report (detailed_route -output_drc,
# drt::check_drc -output_file), each as {type sources}: a source is a net's
# name as the database keeps it (net:NAME), or the report's own text for
# other kinds (inst:NAME and the like). The sources are split at white space
# and never read as a Tcl list, which would take the backslashes out of an
# escaped name: op_pc\[9\] would read as op_pc[9], which names no net, and a
# violation between it and a held net would count as neither routed nor in
# the way. A line of another form stops the caller, since its violation
# would go uncounted.
proc read_drc_report {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set violations {}
    set type ""
    set number 0
    foreach line [split $text \n] {
        incr number
        set trimmed [string trim $line]
        if {$trimmed eq ""} {
            continue
        }
        if {[regexp {^violation type:\s*(.*)$} $trimmed -> type]} {
            lappend violations [list $type {}]
        } elseif {[regexp {^srcs:(.*)$} $trimmed -> sources] && [llength $violations]} {
            set names {}
            foreach source [regexp -all -inline {\S+} $sources] {
                regsub {^net:} $source {} source
                lappend names $source
            }
            lset violations end 1 $names
        } elseif {[regexp {^bbox = \(} $trimmed] && [llength $violations]} {
            continue
        } else {
            error "$path:$number: unparsed line in the violation report: $trimmed"
        }
    }
    return $violations
}

# Every signal net with wires and not in $route becomes special, its segments
# as rectangles and its vias at their origins; the regular wires are then
# taken off. Returns the count of nets and of shapes.
proc hold_as_special {block route} {
    set held 0
    set shapes 0
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $route [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbWirePathItr_begin $paths $wire
        while {[odb::dbWirePathItr_getNextPath $paths $path]} {
            while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set point [odb::dbWirePathShape_point_get $path_shape]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    if {$via eq "NULL"} {
                        error "held wires: a via of [$net getName] at [$point x] [$point y] has no definition"
                    }
                    odb::dbSBox_create $swire $via [$point x] [$point y] NONE
                } else {
                    set layer [odb::dbWirePathShape_layer_get $path_shape]
                    odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    return [list $held $shapes]
}

# The wires of the given nets, as the decoder gives them: one Tcl list a net,
# {net {op args} ...}. Pin references are by instance and pin name, vias and
# layers by name.
proc write_wires {block names path} {
    set out [open $path w]
    set decoder [odb::dbWireDecoder]
    dict for {name -} $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "held wires: no net $name in the scratch session"
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "held wires: the router left $name without wires"
        }
        # The decoder's rectangle is read through reference arguments, which
        # the Tcl interface cannot pass, so each RECT is read from the raw
        # encoding: opcode 14 (RECT) holds the first offset and three
        # operands follow it, as the encoder's addRect writes them.
        set rects {}
        set length [$wire length]
        for {set index 0} {$index < $length} {incr index} {
            if {([$wire getOpcode $index] & 0x1f) == 14} {
                set values [$wire getData $index]
                for {set k 1} {$k <= 3} {incr k} {
                    if {([$wire getOpcode [expr {$index + $k}]] & 0x1f) != 11} {
                        error "held wires: the rectangle of $name at $index has no operand $k"
                    }
                    lappend values [$wire getData [expr {$index + $k}]]
                }
                lappend rects $values
                incr index 3
            }
        }
        set ops {}
        $decoder begin $wire
        while {1} {
            set op [$decoder next]
            set junction [$decoder getJunctionId]
            switch -- $op {
                0 { lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
                1 { lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
                2 { lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
                3 { lappend ops [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
                4 { lappend ops [list point $junction {*}[$decoder getPoint]] }
                5 { lappend ops [list point_ext $junction {*}[$decoder getPoint_ext]] }
                6 { lappend ops [list via $junction [[$decoder getVia] getName]] }
                7 { lappend ops [list tech_via $junction [[$decoder getTechVia] getName]] }
                8 {
                    if {![llength $rects]} {
                        error "held wires: $name has more rectangles than its encoding holds"
                    }
                    lappend ops [list rect {*}[lindex $rects 0]]
                    set rects [lrange $rects 1 end]
                }
                9 {
                    set iterm [$decoder getITerm]
                    lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
                }
                10 { lappend ops [list bterm [[$decoder getBTerm] getName]] }
                11 {
                    # A rule belongs to the path that it follows
                    set layer_rule [$decoder getRule]
                    set ndr [$layer_rule getNonDefaultRule]
                    set last [lindex $ops end]
                    if {$ndr eq "NULL" || [lindex $last 0] ni {path junction short}} {
                        error "held wires: $name has a wire rule that follows no path"
                    }
                    lset ops end [linsert $last 1 rule [list [$ndr getName] [[$layer_rule getLayer] getName]]]
                }
                12 { break }
                default { error "held wires: opcode $op of $name is not read" }
            }
        }
        if {[llength $rects]} {
            error "held wires: [llength $rects] rectangles of $name were not decoded"
        }
        puts $out [list $name $ops]
    }
    close $out
}

# Encodes the wires written by write_wires on the same nets of $block, which
# must have none. Returns the count of nets.
proc read_wires {block path} {
    set tech [[ord::get_db] getTech]
    set encoder [odb::dbWireEncoder]
    set file [open $path]
    set count 0
    while {[gets $file line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        }
        lassign $line name ops
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "held wires: no net $name in the repaired database"
        }
        if {[$net getWire] ne "NULL"} {
            error "held wires: $name still has wires in the repaired database"
        }
        set wire [odb::dbWire_create $net]
        $encoder begin $wire
        set ids {}
        foreach op $ops {
            set rule {}
            if {[lindex $op 1] eq "rule"} {
                lassign [lindex $op 2] ndr_name rule_layer_name
                set ndr [$block findNonDefaultRule $ndr_name]
                if {$ndr eq "NULL"} {
                    error "held wires: no wire rule $ndr_name for $name"
                }
                set layer_rule [$ndr getLayerRule [find_layer $tech $rule_layer_name]]
                if {$layer_rule eq "NULL"} {
                    error "held wires: wire rule $ndr_name has no rule on $rule_layer_name"
                }
                set rule [list $layer_rule]
                set op [lreplace $op 1 2]
            }
            set args [lrange $op 1 end]
            switch -- [lindex $op 0] {
                path {
                    lassign $args layer_name type
                    $encoder newPath [find_layer $tech $layer_name] $type {*}$rule
                }
                junction {
                    lassign $args old type
                    $encoder newPath [dict get $ids $old] $type {*}$rule
                }
                short {
                    lassign $args old layer_name type
                    $encoder newPathShort [dict get $ids $old] [find_layer $tech $layer_name] $type {*}$rule
                }
                vwire {
                    lassign $args old layer_name type
                    $encoder newPathVirtualWire [dict get $ids $old] [find_layer $tech $layer_name] $type
                }
                point {
                    lassign $args old x y
                    dict set ids $old [$encoder addPoint $x $y]
                }
                point_ext {
                    lassign $args old x y ext
                    dict set ids $old [$encoder addPoint $x $y $ext]
                }
                via {
                    lassign $args old via_name
                    set via [$block findVia $via_name]
                    if {$via eq "NULL"} {
                        error "held wires: via $via_name of $name is not in the repaired database"
                    }
                    dict set ids $old [$encoder addVia $via]
                }
                tech_via {
                    lassign $args old via_name
                    set via [$tech findVia $via_name]
                    if {$via eq "NULL"} {
                        error "held wires: via $via_name of $name is not in the technology"
                    }
                    dict set ids $old [$encoder addTechVia $via]
                }
                rect {
                    $encoder addRect {*}$args
                }
                iterm {
                    lassign $args inst_name pin_name
                    set inst [$block findInst $inst_name]
                    if {$inst eq "NULL"} {
                        error "held wires: no instance $inst_name for $name"
                    }
                    $encoder addITerm [$inst findITerm $pin_name]
                }
                bterm {
                    $encoder addBTerm [$block findBTerm [lindex $args 0]]
                }
            }
        }
        $encoder end
        incr count
    }
    close $file
    return $count
}

proc find_layer {tech name} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "held wires: no layer $name"
    }
    return $layer
}

# Every segment and via of a net's wires, as sorted text, for comparing two
# databases shape for shape
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
        while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [odb::dbWirePathShape_point_get $path_shape]
                lappend shapes "via [$via getName] [$point x] [$point y]"
            } else {
                lappend shapes "[[odb::dbWirePathShape_layer_get $path_shape] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }
        }
    }
    return [lsort -unique $shapes]
}

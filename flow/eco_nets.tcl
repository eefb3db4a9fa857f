# Wires of the routed database around the cells and pins that an ECO changes

# Nets, other than those given, with wires on the given layers inside any of
# the boxes
proc covering_nets {block boxes layers skip} {
    set bin 2000
    set index {}
    foreach box $boxes {
        lassign $box xl yl xh yh
        for {set bx [expr {$xl / $bin}]} {$bx <= $xh / $bin} {incr bx} {
            for {set by [expr {$yl / $bin}]} {$by <= $yh / $bin} {incr by} {
                dict lappend index $bx,$by $box
            }
        }
    }
    set found {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [$block getNets] {
        if {[dict exists $skip [$net getName]] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        odb::dbWirePathItr_begin $paths [$net getWire]
        set hit 0
        while {!$hit && [odb::dbWirePathItr_getNextPath $paths $path]} {
            while {!$hit && [odb::dbWirePathItr_getNextShape $paths $path_shape]} {
                set layer [odb::dbWirePathShape_layer_get $path_shape]
                if {$layer eq "NULL" || [$layer getName] ni $layers} {
                    continue
                }
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                set sxl [$shape xMin]
                set syl [$shape yMin]
                set sxh [$shape xMax]
                set syh [$shape yMax]
                for {set bx [expr {$sxl / $bin}]} {!$hit && $bx <= $sxh / $bin} {incr bx} {
                    for {set by [expr {$syl / $bin}]} {!$hit && $by <= $syh / $bin} {incr by} {
                        if {![dict exists $index $bx,$by]} {
                            continue
                        }
                        foreach box [dict get $index $bx,$by] {
                            lassign $box xl yl xh yh
                            if {$sxl < $xh && $xl < $sxh && $syl < $yh && $yl < $syh} {
                                set hit 1
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    return $found
}

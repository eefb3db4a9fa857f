# Placement of an ECO's new and resized cells into the filler of a placed
# block, moving no standing cell
#
# The free sites of the frozen block are all under filler cells. A new cell
# goes into the run of filler (or of sites freed earlier in the session)
# nearest a target point; a resized cell keeps its origin and grows into the
# filler to its right. Only the fillers under the new footprint are taken
# out, and a filler that the footprint covers in part is taken out too, its
# remaining sites left free for the filler placement after routing.

namespace eval eco_place {
    variable rows {}      ;# row y -> {orient site_width x_origin x_end height}
    variable runs {}      ;# row y -> sorted list of free intervals {x0 x1}
    variable fillers {}   ;# row y -> list of {x0 x1 name}
    variable removed {}   ;# names of the fillers taken out
}

proc eco_place::is_filler {master_name} {
    return [string match FILLER* $master_name]
}

# Reads the rows and the fillers of the block
proc eco_place::init {block} {
    variable rows
    variable runs
    variable fillers
    variable removed
    set rows {}
    set runs {}
    set fillers {}
    set removed {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [$row getSite]
        dict set rows [$box yMin] [list [$row getOrient] [$site getWidth] [$box xMin] [$box xMax] [$site getHeight]]
    }
    foreach inst [$block getInsts] {
        if {![is_filler [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} {
            error "filler [$inst getName] is on no row"
        }
        dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    dict for {y list} $fillers {
        set sorted [lsort -integer -index 0 $list]
        dict set fillers $y $sorted
        set merged {}
        foreach entry $sorted {
            lassign $entry x0 x1
            if {[llength $merged] && [lindex $merged end 1] == $x0} {
                lset merged end 1 $x1
            } else {
                lappend merged [list $x0 $x1]
            }
        }
        dict set runs $y $merged
    }
}

# Takes [x0, x1) on row y out of the free runs, and the fillers under it out
# of the block
proc eco_place::occupy {block y x0 x1} {
    variable runs
    variable fillers
    variable removed
    set kept {}
    set covered 0
    foreach run [dict get $runs $y] {
        lassign $run a b
        if {$b <= $x0 || $a >= $x1} {
            lappend kept $run
            continue
        }
        if {$a > $x0 || $b < $x1} {
            error "sites $x0 to $x1 on row $y are not all free"
        }
        set covered 1
        if {$a < $x0} {
            lappend kept [list $a $x0]
        }
        if {$x1 < $b} {
            lappend kept [list $x1 $b]
        }
    }
    if {!$covered} {
        error "sites $x0 to $x1 on row $y are not free"
    }
    dict set runs $y $kept
    set left {}
    foreach entry [dict get $fillers $y] {
        lassign $entry a b name
        if {$b <= $x0 || $a >= $x1} {
            lappend left $entry
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "filler $name is gone already"
        }
        odb::dbInst_destroy $inst
        lappend removed $name
        # The part of the filler outside the footprint stays free
        if {$a < $x0} {
            dict lappend runs $y [list $a $x0]
        }
        if {$x1 < $b} {
            dict lappend runs $y [list $x1 $b]
        }
    }
    dict set fillers $y $left
    set merged {}
    foreach run [lsort -integer -index 0 [dict get $runs $y]] {
        lassign $run a b
        if {[llength $merged] && [lindex $merged end 1] >= $a} {
            lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
        } else {
            lappend merged $run
        }
    }
    dict set runs $y $merged
}

# Places a new single-row cell on the free sites nearest (tx, ty), the
# cell's centre. Returns the distance in microns.
proc eco_place::place_new {block inst tx ty} {
    variable rows
    variable runs
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set best {}
    set best_cost {}
    foreach y [lsort -integer [dict keys $runs]] {
        lassign [dict get $rows $y] orient site_width x_origin x_end row_height
        if {$row_height != $height} {
            continue
        }
        set dy [expr {abs($y + $height / 2 - $ty)}]
        if {$best_cost ne "" && $dy >= $best_cost} {
            continue
        }
        foreach run [dict get $runs $y] {
            lassign $run a b
            if {$b - $a < $width} {
                continue
            }
            set want [expr {$tx - $width / 2}]
            set x [expr {max($a, min($b - $width, $want))}]
            # Snap to the site grid inside the run
            set x [expr {$x_origin + (($x - $x_origin) / $site_width) * $site_width}]
            if {$x < $a} {
                set x [expr {$x + $site_width}]
            }
            if {$x + $width > $b} {
                continue
            }
            set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best [list $x $y $orient]
            }
        }
    }
    if {$best eq ""} {
        error "no free sites for [$inst getName] ([$master getName])"
    }
    lassign $best x y orient
    occupy $block $y $x [expr {$x + $width}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return [expr {double($best_cost) / [$block getDbUnitsPerMicron]}]
}

# Whether a standing cell can take a wider master at its origin: the sites
# from its right edge to the new width must be free
proc eco_place::fits_in_place {inst new_master} {
    variable runs
    set box [$inst getBBox]
    set y [$box yMin]
    set grow [expr {[$new_master getWidth] - [[$inst getMaster] getWidth]}]
    if {[$new_master getHeight] != [[$inst getMaster] getHeight] || $grow < 0} {
        return 0
    }
    if {$grow == 0} {
        return 1
    }
    if {![dict exists $runs $y]} {
        return 0
    }
    set x0 [$box xMax]
    set x1 [expr {$x0 + $grow}]
    foreach run [dict get $runs $y] {
        lassign $run a b
        if {$a <= $x0 && $x1 <= $b} {
            return 1
        }
    }
    return 0
}

# Swaps a standing cell for a wider master at its origin, taking the filler
# to its right
proc eco_place::resize_in_place {block inst new_master} {
    if {![fits_in_place $inst $new_master]} {
        error "[$inst getName]: [$new_master getName] does not fit in place"
    }
    set box [$inst getBBox]
    set grow [expr {[$new_master getWidth] - [[$inst getMaster] getWidth]}]
    if {$grow > 0} {
        occupy $block [$box yMin] [$box xMax] [expr {[$box xMax] + $grow}]
    }
    if {![$inst swapMaster $new_master]} {
        error "[$inst getName]: cannot swap to [$new_master getName]"
    }
}

proc eco_place::removed_fillers {} {
    variable removed
    return $removed
}

# Swaps a cell placed in this session for a narrower master at its origin;
# the sites that it leaves on its right are free again (filled after routing)
proc eco_place::shrink_in_place {block inst new_master} {
    variable runs
    set box [$inst getBBox]
    set shrink [expr {[[$inst getMaster] getWidth] - [$new_master getWidth]}]
    if {[$new_master getHeight] != [[$inst getMaster] getHeight] || $shrink < 0} {
        error "[$inst getName]: [$new_master getName] is not narrower"
    }
    if {![$inst swapMaster $new_master]} {
        error "[$inst getName]: cannot swap to [$new_master getName]"
    }
    if {$shrink == 0} {
        return
    }
    set y [$box yMin]
    set merged {}
    foreach run [lsort -integer -index 0 [concat [dict get $runs $y] [list [list [expr {[$box xMax] - $shrink}] [$box xMax]]]]] {
        lassign $run a b
        if {[llength $merged] && [lindex $merged end 1] >= $a} {
            lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
        } else {
            lappend merged $run
        }
    }
    dict set runs $y $merged
}

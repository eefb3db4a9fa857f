# Study of release 1.0's ECO routing: which of its listed nets the router needs
#
# Release 1.0's repair (eco/eco.tcl of commit 5a7fdba, ECO_REPAIR=full) took
# the wires off 525 nets: those on its new, resized and moved cells and
# those whose M1 to M3 wires cover such a cell or a pin of a listed net. This
# session reads that repaired database (PROBE_REPAIRED) and the frozen one
# (PROBE_FROZEN), and gives back the frozen wires of every net whose pins
# did not change, so that only the nets of new, resized and moved cells are
# left to route. It writes PROBE_DIR/probe_repaired.odb and probe.nets for
# flow/eco_route.tcl (ECO_ROUTE=changes, ECO_STAGE=probe), whose router then
# reports what stands in the way of those nets alone: pins without an access
# point (DRT-1231) and violations, with the nets they lie on.

source [file join [file dirname [info script]] setup.tcl]
source $eco_dir/held.tcl

set dir [file normalize $::env(PROBE_DIR)]
read_db $::env(PROBE_REPAIRED)
set block [ord::get_db_block]
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(PROBE_FROZEN)
set frozen_block [[$frozen_db getChip] getBlock]

proc footprint {master_name} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master_name {} base
    return $base
}

# Cells that are new, resized or moved against the frozen database, and
# their nets
set counts {new 0 resized 0 moved 0 swapped 0}
set changed {}
foreach inst [$block getInsts] {
    set frozen_inst [$frozen_block findInst [$inst getName]]
    if {$frozen_inst eq "NULL"} {
        dict incr counts new
    } elseif {[$frozen_inst getLocation] ne [$inst getLocation]} {
        dict incr counts moved
    } elseif {[footprint [[$frozen_inst getMaster] getName]] ne [footprint [[$inst getMaster] getName]]} {
        dict incr counts resized
    } else {
        if {[[$frozen_inst getMaster] getName] ne [[$inst getMaster] getName]} {
            dict incr counts swapped
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] 1
        }
    }
}

# Every other signal net without wires gets its frozen wires back; its
# pins are the frozen ones, which is checked pin by pin
proc pin_set {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set restore {}
set kept 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $changed $name]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        incr kept
        continue
    }
    set frozen_net [$frozen_block findNet $name]
    if {$frozen_net eq "NULL" || [$frozen_net getWire] eq "NULL"} {
        continue
    }
    if {[pin_set $net] ne [pin_set $frozen_net]} {
        error "probe: $name has no wires and other pins than in the frozen database"
    }
    dict set restore $name 1
}
write_wires $frozen_block $restore $dir/probe_restore.wires
set restored [read_wires $block $dir/probe_restore.wires]

# Nets of changed cells that still have wires lose them, for the router
set taken 0
dict for {name -} $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
    }
}
set file [open $dir/probe.nets w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
dict for {kind count} $counts {
    puts [format "probe cells %-10s %6d" $kind $count]
}
puts [format "probe nets of changed cells %6d (%d of them had wires, taken off)" [dict size $changed] $taken]
puts [format "probe nets given their frozen wires back %6d" $restored]
puts [format "probe nets whose wires the repair kept %6d" $kept]
write_db $dir/probe_repaired.odb

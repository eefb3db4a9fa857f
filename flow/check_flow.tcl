# Checks of the placed block for CI: constraints, macros and supplies

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
read_db $database
read_timing_views ss

set failures {}
set block [ord::get_db_block]

# Constraint names that match nothing, in either mode
set sdc_files [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [list $func_sdc $shift_sdc]}]
foreach sdc $sdc_files {
    sta::redirect_string_begin
    set status [catch {read_sdc $sdc} message]
    set output [sta::redirect_string_end]
    puts $output
    if {$status} {
        lappend failures "[file tail $sdc] does not read: $message"
    }
    foreach line [split $output \n] {
        if {[regexp {^\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
            lappend failures "[file tail $sdc]: $line"
        }
    }
}

# Unconstrained endpoints, functional mode
read_sdc [lindex $sdc_files 0]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops
set output [sta::redirect_string_end]
if {[string trim $output] ne ""} {
    puts $output
    lappend failures "check_setup reports unclocked or unconstrained points"
}

# Macros: placed and fixed, inside the core, on the manufacturing grid, and
# clear of each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name at ($x, $y) is off the manufacturing grid"
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# SLVT on at most a quarter of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* $name]} {
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
}
if {$slvt > $max_slvt_fraction * $cells} {
    lappend failures "SLVT holds $slvt of $cells cells, above [expr {100 * $max_slvt_fraction}]%"
}

# Supplies: every supply pin on its net, and each grid whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
set_wire_parasitics
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
    if {![llength [[$block findNet $net] getBTerms]]} {
        lappend failures "supply $net has no block pins"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 199] {
        puts "FAIL $failure"
    }
    puts "[llength $failures] failures in $database"
    exit 1
}
puts "Placed block passes the flow checks: $database"

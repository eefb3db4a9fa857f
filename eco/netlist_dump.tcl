# Cells, pins and ports of a database or a netlist, one line each, for
# eco/functional_patch.py
#   I instance master
#   P instance pin net direction
#   T port net direction
#   L instance x y (the centre of a placed instance, in database units)

source [file join [file dirname [info script]] .. flow setup.tcl]

if {[info exists ::env(NETLIST_DB)]} {
    read_db $::env(NETLIST_DB)
} elseif {[info exists ::env(NETLIST_VERILOG)]} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $::env(NETLIST_VERILOG)
    link_design $design
} else {
    error "netlist_dump: give NETLIST_DB or NETLIST_VERILOG"
}
set block [ord::get_db_block]

set out [open $::env(NETLIST_DUMP).tmp w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    puts $out "I $name [[$inst getMaster] getName]"
    if {[$inst getPlacementStatus] ne "NONE"} {
        set box [$inst getBBox]
        puts $out "L $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $out "P $name [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType]"
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $out "T [$bterm getName] [$net getName] [$bterm getIoType]"
}
close $out
file rename -force $::env(NETLIST_DUMP).tmp $::env(NETLIST_DUMP)
puts "netlist_dump: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

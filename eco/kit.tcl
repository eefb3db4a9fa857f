# Updated kit for the ECO: Liberty with the banned cells marked dont_use,
# M1 to M4 capacitance raised in layer RC and extraction rules

if {[info exists ::env(KIT_DIR)]} {
    set kit_dir [file normalize $::env(KIT_DIR)]
} else {
    set kit_dir $root_dir/build/kit
}
foreach file {banned_cells.txt setRC.tcl rcx_patterns.rules lib/NLDM} {
    if {![file exists $kit_dir/$file]} {
        error "the updated kit has no $kit_dir/$file: build it first (make kit)"
    }
}

# The macros' Liberty stays the platform's, since macro_libs is already set
set lib_dir $kit_dir/lib/NLDM
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set rcx_rules $kit_dir/rcx_patterns.rules

proc set_wire_parasitics {} {
    global kit_dir signal_layer_bottom signal_layer_top clock_layer_bottom
    source $kit_dir/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops power analysis
    # (PSM-0021): take the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
}

# Banned cells, one Liberty name a line
proc banned_cells {} {
    global kit_dir
    set names {}
    set file [open $kit_dir/banned_cells.txt]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend names $line
        }
    }
    close $file
    return $names
}

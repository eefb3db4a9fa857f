# Repair on a routed database that keeps every wire where it can
#
# A change of threshold keeps a cell's footprint and pins (the L and SL
# views of a cell have the same LEF shapes), so it needs no new wires. The
# first round uses only such swaps: setup by the resizer's threshold move
# alone, slew and capacitance by the faster twin of each violating net's
# driver. Hold is only measured, since a slower twin (R) has no view in the
# flow. The caller then repairs what is left with buffers and sizes, which
# the router must take up.

# Pins over a slew or capacitance limit, at the limit itself: this
# extraction and sign-off's agreed within 0.1 ps of hold slack in route-05,
# and the stage's figures report what is left at every corner.
proc electrical_violators {} {
    set pins {}
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -digits 3
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            dict set pins $pin 1
        }
    }
    return [dict keys $pins]
}

# The twin of a cell in another threshold, if the callback allows it
proc threshold_twin {master_name vt allowed_proc} {
    if {![regexp {^(.+)_ASAP7_75t_(L|SL|R)$} $master_name -> base old_vt] || $old_vt eq $vt} {
        return ""
    }
    set twin ${base}_ASAP7_75t_$vt
    if {[[ord::get_db] findMaster $twin] eq "NULL" || ![$allowed_proc $twin]} {
        return ""
    }
    return $twin
}

# Drivers of nets with a pin over its limit get their SL twin. Returns the
# number of swaps.
proc swap_electrical_drivers {pins allowed_proc} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    set seen {}
    foreach pin_name $pins {
        set pin [sta::find_pin $pin_name]
        if {$pin eq "NULL"} {
            error "electrical violator $pin_name: no such pin"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            error "electrical violator $pin_name: no net"
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            set twin [threshold_twin [[$inst getMaster] getName] SL $allowed_proc]
            if {$twin ne "" && [$inst swapMaster [$db findMaster $twin]]} {
                incr swapped
            }
        }
    }
    return $swapped
}

# The metal-free round. Returns a dict: swaps by kind, and what is left
# (setup slack at SS, hold slack at FF, electrical violators).
proc metal_free_repair {setup_margin_ps allowed_proc} {
    set result {}
    set violators [electrical_violators]
    dict set result electrical_before [llength $violators]
    dict set result electrical_swaps [swap_electrical_drivers $violators $allowed_proc]
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $setup_margin_ps -sequence vt_swap
    set setup_swaps 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
            incr setup_swaps
        }
    }
    dict set result setup_swaps $setup_swaps
    dict set result electrical_after [llength [electrical_violators]]
    dict set result setup_ss [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
    dict set result hold_ff [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
    return $result
}

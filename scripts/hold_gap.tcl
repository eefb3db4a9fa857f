# Worst hold slack of every endpoint at FF, with the clock arrivals that set it
#
# Run as: HOLD_GAP_DB=X.odb HOLD_GAP_PARASITICS=grt|placement|SPEF HOLD_GAP_MODE=func|shift
#         HOLD_GAP_OUT=X.tsv openroad -no_init -no_splash -exit scripts/hold_gap.tcl
#
# One corner (FF) is loaded, as sign-off times it, and the constraints are
# read after the parasitics, so that the port budgets' reference register is
# chosen on the same parasitics as the slacks. HOLD_GAP_PARASITICS=grt takes
# global routing's estimate from the database's routing guides (and
# HOLD_GAP_SPEF, if set, writes it as SPEF); anything else names a SPEF.
# scripts/hold_gap.py compares two such tables.
#
# Each line: mode, endpoint, class, slack, startpoint, the late clock arrival
# at the capturing register, the early one at the launching register (or at
# the port budgets' reference for a port path), all in ps. Classes: port (the
# path starts at an input port), output (it ends at an output port), macro
# (it ends at a macro pin), gate (it ends at a clock gate), scan (it ends at
# a scan input), register (the rest).

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
set_thread_count $threads

foreach name {HOLD_GAP_DB HOLD_GAP_PARASITICS HOLD_GAP_MODE HOLD_GAP_OUT} {
    if {![info exists ::env($name)]} {
        error "hold_gap: $name is not set"
    }
}
set mode $::env(HOLD_GAP_MODE)
if {$mode ni {func shift}} {
    error "hold_gap: HOLD_GAP_MODE is $mode: func or shift"
}
# Endpoints up to this slack are listed
set slack_max_ps [expr {[info exists ::env(HOLD_GAP_SLACK_MAX)] ? $::env(HOLD_GAP_SLACK_MAX) : 60}]

read_db $::env(HOLD_GAP_DB)
read_timing_views ff
set_wire_parasitics
# HOLD_GAP_RC_SCALE="LAYERS R C" scales the platform's layer resistance and
# capacitance on the named layers (say {M4 M5 M6 M7} 0.8 0.8), for a trial
# of a corrected estimate
if {[info exists ::env(HOLD_GAP_RC_SCALE)]} {
    lassign $::env(HOLD_GAP_RC_SCALE) scale_layers scale_r scale_c
    set rc_file [open $platform_dir/setRC.tcl]
    foreach line [split [read $rc_file] \n] {
        if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]
            && $layer in $scale_layers} {
            set_layer_rc -layer $layer -resistance [expr {$r * $scale_r}] -capacitance [expr {$c * $scale_c}]
            puts "hold_gap: $layer resistance [expr {$r * $scale_r}], capacitance [expr {$c * $scale_c}]"
        }
    }
    close $rc_file
}
# HOLD_GAP_SDC_FIRST=1 reads the constraints before the parasitics, as the
# frozen flow's reports did before release 1.2, for a comparison
set sdc_file [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
set sdc_first [expr {[info exists ::env(HOLD_GAP_SDC_FIRST)] && $::env(HOLD_GAP_SDC_FIRST)}]
if {$sdc_first} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
}
if {$::env(HOLD_GAP_PARASITICS) eq "grt"} {
    # HOLD_GAP_SPEF writes the estimate as SPEF, for a comparison of the
    # nets' resistance and capacitance with the extraction
    if {[info exists ::env(HOLD_GAP_SPEF)]} {
        estimate_parasitics -global_routing -spef_file $::env(HOLD_GAP_SPEF)
    } else {
        estimate_parasitics -global_routing
    }
} elseif {$::env(HOLD_GAP_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $::env(HOLD_GAP_PARASITICS)
}
# HOLD_GAP_CLOCK_NETS lists the clock nets, one a line
if {[info exists ::env(HOLD_GAP_CLOCK_NETS)]} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend names [$net getName]
        }
    }
    set file [open $::env(HOLD_GAP_CLOCK_NETS) w]
    puts $file [join [lsort $names] \n]
    close $file
}
if {!$sdc_first} {
    set ::clock_tree_built 1
    read_sdc $sdc_file
}

# The reference pins that the port budgets chose
set references {}
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    dict set references $clock $::clock_arrival::chosen($key)
}

# Clock arrival at a clock pin: early (min) or late (max), rising edge
proc clock_arrival_ps {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set times [::clock_arrival::edges $vertex rise $side]
    set found {}
    dict for {key time} $times {
        lappend found $time
    }
    if {![llength $found]} {
        return ""
    }
    return [sta::time_sta_ui [tcl::mathfunc::$side {*}$found]]
}

# The clock that reaches a clock pin (the first, if several)
proc clock_of {pin} {
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
        return [lindex $key 0]
    }
    return ""
}

proc clock_pin_of {inst_pin} {
    set inst [$inst_pin instance]
    set iterator [$inst pin_iterator]
    set found ""
    while {[$iterator has_next]} {
        set pin [$iterator next]
        set port [$pin liberty_port]
        if {$port ne "NULL" && [get_property $port is_register_clock]} {
            set found $pin
            break
        }
    }
    $iterator finish
    return $found
}

set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $slack_max_ps -sort_by_slack]
set out [open $::env(HOLD_GAP_OUT).tmp w]
puts $out "mode\tendpoint\tclass\tslack_ps\tstartpoint\tcapture_late_ps\tlaunch_early_ps"
set count 0
foreach end $ends {
    set slack [get_property $end slack]
    set endpoint [get_property $end endpoint]
    set startpoint [get_property $end startpoint]
    set end_name [get_full_name $endpoint]
    set start_name [get_full_name $startpoint]
    # A pin of an instance has the instance's name before a slash; a port
    # has none
    set start_is_port [expr {[string first / $start_name] < 0}]
    set end_is_port [expr {[string first / $end_name] < 0}]
    if {$start_is_port} {
        set class port
    } elseif {$end_is_port} {
        set class output
    } else {
        set cell [get_cells -of_objects $endpoint]
        set master [get_property $cell ref_name]
        if {[string match fakeram* $master]} {
            set class macro
        } elseif {[string match ICG* $master]} {
            set class gate
        } elseif {[get_property $endpoint lib_pin_name] eq "SI"} {
            set class scan
        } else {
            set class register
        }
    }
    set capture ""
    set clock ""
    if {!$end_is_port} {
        set clock_pin [clock_pin_of [sta::get_port_pin_error pin $endpoint]]
        if {$clock_pin ne ""} {
            set capture [clock_arrival_ps $clock_pin max]
            set clock [clock_of $clock_pin]
        }
    }
    set launch ""
    if {$start_is_port} {
        if {[dict exists $references $clock]} {
            set launch [clock_arrival_ps [dict get $references $clock] min]
        }
    } else {
        set start_pin [sta::get_port_pin_error pin $startpoint]
        set clock_pin [clock_pin_of $start_pin]
        if {$clock_pin ne ""} {
            set launch [clock_arrival_ps $clock_pin min]
        }
    }
    puts $out [join [list $mode $end_name $class [format %.2f $slack] $start_name $capture $launch] \t]
    incr count
}
close $out
file rename -force $::env(HOLD_GAP_OUT).tmp $::env(HOLD_GAP_OUT)
foreach clock [dict keys $references] {
    puts "hold_gap: $clock reference [get_full_name [dict get $references $clock]]"
}
puts "hold_gap: $count endpoints up to $slack_max_ps ps in mode $mode written to $::env(HOLD_GAP_OUT)"
if {$count == 0} {
    error "hold_gap: no endpoint found"
}

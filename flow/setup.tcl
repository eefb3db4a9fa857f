# Flow settings for grimma_tc, by stage

set design grimma_tc
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
# BUILD_DIR puts a trial run's databases in a folder of its own
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir [file normalize $::env(BUILD_DIR)]
} else {
    set build_dir $root_dir/build/$design
}

# Runs repeat exactly only at a fixed thread count
set threads 8

# Platform
if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set: it must point at the OpenROAD flow scripts with the asap7 platform"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set site asap7sc7p5t
set corner_names {ss SS tt TT ff FF}

# Liberty of one threshold flavour (L, SL, R) at one corner (SS, TT, FF)
proc cell_liberty {vt corner} {
    global lib_dir
    set files {}
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    return $files
}

# Macros
# The fakeram views are typical only, so one file serves every corner.
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x34}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_lefs $lef_dir/$master.lef
    lappend macro_libs $lib_dir/$master.lib
}

# Cells kept out of mapping and repair
# The platform bars the fractional drives and the x1p5 cells to ease routing.
# DFFHQx4 has no scan twin, and the RVT library is read only for the port
# driver that the constraints name.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R}
set synth_dont_use [concat $dont_use_cells {SDF* ICG*}]

# Synthesis
set clock_period_ps 1250
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set synth_buffer {BUFx2_ASAP7_75t_L A Y}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set lcu_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Constraints
set func_sdc $root_dir/constraints/func.sdc
set shift_sdc $root_dir/constraints/shift.sdc

# Floorplan
# The outline is fixed from the synthesis at RTL freeze at 52% starting utilization.
#   cells 5,471.0 um2 (1_synth_stat.txt) + macros 16,199.4 um2 = 21,670.4 um2
#   core area 21,670.4 / 0.52 = 41,673.8 um2
#   die = core + 2 x 2.16 um each way, with die height = 1.6 x die width:
#   (w + 4.32) x 1.6 - 4.32 = h and w x h = 41,673.8 give w = 160.58, h = 259.52
#   w rounds to 0.432 um (site and M5 pitch), and h to 0.27 um (row) so that
#   the die stays at 1.6:
#   core 160.704 x 259.740 = 41,741.3 um2, 51.92%; die 165.024 x 264.060, aspect 1.6001
set core_margin 2.16
set core_width 160.704
set core_height 259.74
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set target_utilization 0.52
set target_aspect 1.6

# Regions and macro spacing from the data flow, in um from the core's lower left
set west_band 20.0
set pair_channel 17.28
set south_band 4.32
set east_gap 3.0
set south_corner_height 40.0
set top_gap 4.32
set macro_halo 2.0
set channel_density 50
set grid_x 0.432
set grid_y 2.16

# Pins: west and east on M4, north and south on M5
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_length 0.084

# Routing: signals M2 to M7, clocks from M4; M8 and M9 carry only power
set signal_layer_bottom M2
set signal_layer_top M7
set clock_layer_bottom M4
set supply_pin_layers {M8 M9}
set route_layer_adjustment 0.25

# M7 reservation for the processor top: the last 32 of every 96 tracks
set m7_pitch 0.064
set m7_offset 0.016
set m7_period_tracks 96
set m7_reserved_first 64
set m7_reserved_tracks 32

# Power grid
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pad_pitch 50.0
set vdd_pad_offset 25.0
set vss_pad_offset 50.0

# Placement
set place_density 0.62
set place_padding 1
# Setup repair aims past zero: the clock tree and routing take some of it back,
# and the kit-update ECO needs 30 ps at sign-off.
set setup_margin_ps 40
set max_slvt_fraction 0.25


# Timing views for OpenROAD: one corner, or several by name (ss tt ff)
proc read_timing_views {corners} {
    global corner_names macro_libs platform_dir
    source $platform_dir/liberty_suppressions.tcl
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set kit_corner [dict get $corner_names $corner]
        set files [concat [cell_liberty L $kit_corner] [cell_liberty SL $kit_corner] $macro_libs]
        lappend files [lindex [cell_liberty R $kit_corner] 1]
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

# Wire parasitics for estimates
proc set_wire_parasitics {} {
    global platform_dir signal_layer_bottom signal_layer_top clock_layer_bottom
    source $platform_dir/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops power analysis
    # (PSM-0021): take the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
}

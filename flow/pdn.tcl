# Power grid of grimma_tc and the M7 channels kept for the processor top

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 channels
# The processor top routes over the block on the last 32 of every 96 M7
# tracks. No block shape may lie there, so the channels are routing
# obstructions over the whole height, and the grid's M7 straps stand between.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_period [expr {$m7_period_tracks * $m7_pitch}]
set m7_channels 0
for {set start [expr {$m7_offset + $m7_reserved_first * $m7_pitch - $m7_pitch / 2}]} {$start < $die_width} {set start [expr {$start + $m7_period}]} {
    set end [expr {min($start + $m7_reserved_tracks * $m7_pitch, $die_width)}]
    odb::dbObstruction_create [ord::get_db_block] $m7 [dbu $start] 0 [dbu $end] [dbu $die_height]
    incr m7_channels
}
puts "M7 channels: $m7_channels"

# Core grid
# M7 straps sit on the middle track of the free part of each period,
# alternating VDD and VSS. M9 straps run under the processor's bump pads,
# VDD at 25 + 50k um and VSS at 50 + 50k um from the block's origin.
set m7_width 0.544
set m7_first [expr {$m7_offset + $m7_reserved_first / 2 * $m7_pitch}]
while {$m7_first - $m7_width / 2 < $core_margin + 1.0} {
    set m7_first [expr {$m7_first + $m7_period}]
}
set top_width 1.6
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_period - $m7_width}] \
    -pitch [expr {2 * $m7_period}] -offset [expr {$m7_first - $core_margin}]
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {6.25 - $top_width}] -pitch 12.5 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$vss_pad_offset - $vdd_pad_offset - $top_width}] \
    -pitch $pad_pitch -offset [expr {$vdd_pad_offset - $core_margin}]

# Vias: cut pitches keep the V6 and V8 arrays within the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: their supply pins are M4 straps, joined to the M5 straps above
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Synthesis of grimma_tc, flat, on LVT cells at the slow corner

source [file join [file dirname [info script]] setup.tcl]
package require json
file mkdir $build_dir

set liberty_files [cell_liberty L SS]
set liberty_args {}
foreach file $liberty_files {
    lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}

# Cells and macros as black boxes
foreach file [concat $liberty_files $macro_libs] {
    yosys read_liberty -lib -overwrite $file
}

# Design; the simulation models of the macros stay out. RTL_DIR names the
# frozen layout's base RTL (Makefile, BASE).
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "$root_dir/rtl"}]
set sources [lsort [glob $rtl_dir/*.sv]]
yosys read_slang -D SYNTHESIS --top $design {*}$sources
yosys setattr -unset init
yosys hierarchy -check -top $design

# Generic synthesis, flattened
# The kit's adder map and the generic ABC pass are left out, since both give
# slower logic here; the carry chains take the Kogge-Stone map.
yosys synth -top $design -flatten -noabc -extra-map $lcu_map

# Registers keep their RTL names, one cell per bit
yosys splitnets
yosys rename -wire -suffix _reg t:*DFF*
yosys opt_clean -purge

# Flops
set seq_liberty [lindex $liberty_files end]
yosys dfflibmap -liberty $seq_liberty {*}$dont_use_args
yosys opt
yosys setundef -zero

# Logic
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load_ff"
close $constraints
yosys abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $build_dir/abc.constr -D $clock_period_ps
yosys splitnets
yosys opt_clean -purge

# Constants and feedthroughs
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys insbuf -buf {*}$synth_buffer

yosys tee -o $build_dir/1_synth_check.txt check
yosys check -assert -mapped
yosys tee -q -o $build_dir/1_synth_stat.json stat -json {*}$liberty_args
yosys tee -o $build_dir/1_synth_stat.txt stat {*}$liberty_args

# Cell counts and area; logic cells leave out buffers, ties and macros, and
# the area leaves out the macros
set handle [open $build_dir/1_synth_stat.json]
set text [read $handle]
close $handle
set stat [json::json2dict [string range $text [string first "\{" $text] end]]
set top [dict get [dict get $stat modules] "\\$design"]
set counts [dict get $top num_cells_by_type]
set all_cells 0
set buffers 0
set ties 0
set macros 0
set flops 0
dict for {type count} $counts {
    incr all_cells $count
    if {[string match BUF* $type]} { incr buffers $count }
    if {[string match TIE* $type]} { incr ties $count }
    if {[string match DFF* $type]} { incr flops $count }
    if {$type in $macro_masters} { incr macros $count }
}
set logic_cells [expr {$all_cells - $buffers - $ties - $macros}]
set report [open $build_dir/1_synth_cells.txt w]
puts $report [format "%-28s %10s" "all cells" $all_cells]
puts $report [format "%-28s %10s" "logic cells" $logic_cells]
puts $report [format "%-28s %10s" "buffers" $buffers]
puts $report [format "%-28s %10s" "ties" $ties]
puts $report [format "%-28s %10s" "flops" $flops]
puts $report [format "%-28s %10s" "macros" $macros]
puts $report [format "%-28s %10.1f" "cell area (um2)" [dict get $top area]]
close $report

yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
file rename -force $build_dir/1_synth.v.tmp $build_dir/1_synth.v

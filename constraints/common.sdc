# Uncertainty, ports and exceptions of both modes; the mode file sets the clocks.
# Shift mode keeps the functional budgets, so that every port stays timed.

# Clock uncertainty
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram macros have only a typical view, so their own delays take
# twice the derate of the cells.
set typical_only_macros [get_lib_cells {fakeram_256x128/fakeram_256x128 fakeram_256x64/fakeram_256x64 fakeram7_256x34/fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $typical_only_macros
set_timing_derate -late 1.10 -cell_delay $typical_only_macros

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# clk: fetch requests
set fetch_inputs [get_ports {fetch_valid fetch_seq fetch_pc[*] fetch_ctx[*] fetch_page[*] fetch_gen[*]}]
set fetch_outputs [get_ports fetch_ready]
set_input_delay {*}$core_clock -max 500 $fetch_inputs
set_input_delay {*}$core_clock -min 0 $fetch_inputs
set_output_delay {*}$core_clock -max 500 $fetch_outputs
set_output_delay {*}$core_clock -min 0 $fetch_outputs

# clk: bundles
set bundle_inputs [get_ports bundle_ready]
set bundle_outputs [get_ports {bundle_valid bundle_hit bundle_data[*] bundle_addr[*] bundle_page[*] bundle_gen[*]}]
set_input_delay {*}$core_clock -max 560 $bundle_inputs
set_input_delay {*}$core_clock -min 0 $bundle_inputs
set_output_delay {*}$core_clock -max 560 $bundle_outputs
set_output_delay {*}$core_clock -min 0 $bundle_outputs

# clk: L2 lines and firmware operations
set fill_inputs [get_ports {fill_line_valid fill_line_addr[*] fill_line_data[*] fill_inst_valid fill_inst_op[*] fill_inst_data[*]}]
set fill_outputs [get_ports {fill_line_ready fill_inst_ready}]
set_input_delay {*}$core_clock -max 625 $fill_inputs
set_input_delay {*}$core_clock -min 0 $fill_inputs
set_output_delay {*}$core_clock -max 625 $fill_outputs
set_output_delay {*}$core_clock -min 0 $fill_outputs

# clk: stores
set store_inputs [get_ports {store0_valid store0_line[*] store1_valid store1_line[*]}]
set store_outputs [get_ports {store0_ready store1_ready}]
set_input_delay {*}$core_clock -max 680 $store_inputs
set_input_delay {*}$core_clock -min 0 $store_inputs
set_output_delay {*}$core_clock -max 680 $store_outputs
set_output_delay {*}$core_clock -min 0 $store_outputs

# clk: page reports
set report_inputs [get_ports report_ready]
set report_outputs [get_ports {report_valid report_page[*] report_gen[*]}]
set_input_delay {*}$core_clock -max 560 $report_inputs
set_input_delay {*}$core_clock -min 0 $report_inputs
set_output_delay {*}$core_clock -max 560 $report_outputs
set_output_delay {*}$core_clock -min 0 $report_outputs

# pclk: APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan ports, on the clock of their chain, with 40% of its period outside.
# The last chain holds the pclk flops.
set scan_chains [llength [get_ports scan_in*]]
set scan_last [expr {$scan_chains - 1}]
set scan_core_in_names {}
set scan_core_out_names {}
for {set chain 0} {$chain < $scan_last} {incr chain} {
    lappend scan_core_in_names scan_in\[$chain\]
    lappend scan_core_out_names scan_out\[$chain\]
}
set scan_core_inputs [get_ports $scan_core_in_names]
set scan_core_outputs [get_ports $scan_core_out_names]
set scan_apb_inputs [get_ports scan_in\[$scan_last\]]
set scan_apb_outputs [get_ports scan_out\[$scan_last\]]
set_input_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $scan_core_inputs
set_input_delay {*}$core_clock -min 0 $scan_core_inputs
set_output_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $scan_core_outputs
set_output_delay {*}$core_clock -min 0 $scan_core_outputs
set_input_delay {*}$apb_clock -max [expr {0.4 * $pclk_period}] $scan_apb_inputs
set_input_delay {*}$apb_clock -min 0 $scan_apb_inputs
set_output_delay {*}$apb_clock -max [expr {0.4 * $pclk_period}] $scan_apb_outputs
set_output_delay {*}$apb_clock -min 0 $scan_apb_outputs

# Crossings between clk and pclk
# The clocks are asynchronous. Every crossing lands on a two-flop synchronizer
# or on data that the 4-phase handshake holds, so it is bounded to one core
# clock period and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets
# rst_n and presetn are asynchronous at the pins and enter through their
# reset synchronizers (past them only in scan, by the bypass), so each is
# bounded to its domain's period like a crossing, with no hold check. The
# input delay of 0 only clocks these paths; the bound replaces its check.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

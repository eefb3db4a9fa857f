# grimma_tc functional mode, in ps and fF

set clk_period 1250
set pclk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Scan shift and the reset synchronizer bypass are off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# grimma_tc scan shift mode, in ps and fF

set clk_period 10000
set pclk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Scan shift: scan flops take SI, clock gates are forced open, and the
# tester drives the resets directly past their synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

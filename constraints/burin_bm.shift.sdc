# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# MODE
set_case_analysis 1 [get_ports scan_en]    ;# shift through the chains
set_case_analysis 1 [get_ports scan_mode]  ;# reset synchronizers held released

source [file join [file dirname [info script]] burin_bm.sdc]

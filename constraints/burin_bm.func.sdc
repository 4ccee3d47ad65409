# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name hclk -period 1876 [get_ports hclk]

# MODE
set_case_analysis 0 [get_ports scan_en]    ;# scan shift is off in functional use
set_case_analysis 0 [get_ports scan_mode]  ;# reset synchronizers work in functional use

source [file join [file dirname [info script]] burin_bm.sdc]

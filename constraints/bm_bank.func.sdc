# CLOCKS
create_clock -name clk -period 943 [get_ports clk]

# MODE
set_case_analysis 0 [get_ports scan_en]  ;# scan shift is off in functional use

source [file join [file dirname [info script]] bm_bank.sdc]

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# MODE
set_case_analysis 1 [get_ports scan_en]  ;# shift through the chains

source [file join [file dirname [info script]] bm_bank.sdc]

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# MODE
# scan_en is left free, so that it is timed into every SE and clock gate test enable at the shift clock.
set_case_analysis 1 [get_ports scan_mode]  ;# reset synchronizers held released

source [file join [file dirname [info script]] burin_bm.sdc]

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# scan_en is left free, so that it is timed into every SE and clock gate test enable at the shift clock.

source [file join [file dirname [info script]] bm_bank.sdc]

# UNCERTAINTY
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, which is used at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]

# DRIVERS AND LOADS
# The timing views leave the driver out, because write_timing_model would add its delay to every arc.
if {![info exists ::timing_model_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PARTITION PINS
# Every pin meets a register on both sides of the boundary. The top gets 60% of the cycle for its spine register,
# the spine wire and the skew between the levels, and the bank gets the rest for its pin wire and setup or clock
# to output.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share [expr {0.6 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$outside -max $top_share [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $top_share [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

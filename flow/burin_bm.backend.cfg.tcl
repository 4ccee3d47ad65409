# SCAN CHAINS
# Chains of each clock, by the bit of scan_in and scan_out that they use. Bits 0 to 15 pass through the banks.
set scan_chains {clk {16 17 18 19} hclk {20}}
set scan_strip_height 5.4
set sync_first_stage {*u_*sync*.stage1*}

# CLOCK TREE
set clock_wire_layer M7
# Clock nets route on M6 across and M7 up and down. They are estimated with the resistance and capacitance that the
# global-route stage calibrates for those layers on an extracted route, since M6 is 1.7 times as resistive as the
# platform's value. With M7's platform value for every clock wire, run r34's tree clocked the spine slice under
# u_bank1 late once routed, and the bank's read data missed hold into its return FIFO by 24.7 ps at FF.
set clock_wire_rc {0.020402 0.253650 0.007895 0.147030}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 30
set macro_clock_pins {clk rclk wclk}
set macro_clock_advance 70.0
set macro_clock_window 20.0
set macro_clock_reach 40.0
# Gates of the output ports' registers, whose enable comes from the port's ready. Each gets its own clock buffer.
set port_clock_gates {u_output_lntx.u_output_gate.icg u_output_dmar.u_output_gate.icg}
# Their registers are kept this close to the mean arrival at SS and FF. Sign-off allows 5% of the period (47 ps), and
# the rest is left for the routed clock wires.
set port_clock_window 30.0
# A gate or leaf is fed again only for a shift above this.
set port_clock_step 5.0
# Inputs whose capture registers sit on the ungated tree. A leaf of theirs later than port_leaf_late behind the mean
# at SS is fed again.
set port_clock_inputs {lnrx_* dmaw_*}
set port_leaf_late 10.0
# A BUFx12f repeater and 40 um of clock wire at SS, as estimated at placement.
set macro_clock_repeater_delay 20.0
# The bank's pin is clocked ahead of the top's registers by about the bank's mean register clock arrival behind it
# (263.8 ps at SS on its tree). Timed flat on r29's extracted route, that left the banks' registers 15.6 to 38.1 ps
# (25.7 ps on average) ahead of the top's at SS, and the crossings leaned the same way: 1,217 endpoints from the top
# into the banks failed setup at SS (worst -205.0 ps) and 593 and 1,261 from the banks failed hold at SS and FF,
# while only 54 endpoints from the banks had less than 40 ps of setup slack (21 failing, worst -40.7 ps; run r33
# probe). The advance is 40 ps smaller: 26 ps to balance the registers and 14 ps towards the side that misses more.
set block_clock_advance 224.0
set setup_margin 10.0
# Run r34's tree, estimated at placement with 0.208 and 0.234 fF/um of signal wire, read 1,650 and 2,023 failing
# endpoints (TNS -94.7 and -171.1 ns) against 1,721 (TNS -147.8 ns) on its extracted route, and 857 on the platform's
# 0.173 fF/um.
set tree_setup_wire_rc {0.0323 0.225}
# Detailed routes read long nets slower than global ones (run r06: +10.1 ps at global route, -34.1 ps routed).
set route_setup_margin 40.0
# Percent of the slew limit. Extraction read slews up to 27% above the global-route estimates (run r06).
set slew_margin 30.0
# A 65 um wire on the lower layers reached 531 ps of slew once routed (r08), so long wires are split early. At the top
# a split every 60 um left 7,649 of 14,164 buffers off their nets, and the nets that cross the die above the banks had
# theirs pulled down into the spine, so the top splits at 80 um (run r24). On r13's placement that gave 9,026 buffers
# against 13,469. The global-route repair's slew margin covers the longer wires.
set max_wire_length 80.0
# At 20 ps, 25,024 of the top's endpoints were within the margin after r13's clock tree, and repair added 25,298
# buffers without clearing them, so the top's tree stage repairs to a smaller margin and the routed ECO does the rest.
set clock_tree_hold_margin 5.0
# After the tree, the chains are cut again by clock leaf and the split wires' buffers are placed by detailed
# improvement (see flow/cts.tcl).
set scan_order_by_leaf 1
set improve_after_split 1
set hold_margin 5.0
set hold_buffer_percent 40
# A cell on a failing hold path is made slower only where its setup slack exceeds this.
set hold_swap_setup_room 12.0
# A delay cell goes in front of a hold endpoint only where setup has this much to spare at SS.
set eco_hold_setup_room 60.0
# The cells' Liberty limit.
set eco_slew_limit 320.0
set eco_slew_buffer BUFx4f_ASAP7_75t_L

# ROUTING
set signal_layers M2-M7
set clock_layers M6-M7
# About 3,000 nets cross the spine under the middle banks, which fills its horizontal tracks at the 25% reserve. With
# 10% above M2, five congestion iterations on r23's clock tree left 7,197 of overflow instead of 31,039, and each
# iteration took about a minute instead of five.
set layer_adjustments {M2 0.4 M3 0.1 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
# The residual overflow lies where the router detours over the banks on M6. The detailed router is left to clear it,
# and its count is reported.
set grt_iterations 30
# After 49 congestion iterations on r23's tree the router dropped one clock net's rule and started again from the
# first iteration.
set clock_default_rule 1
set grt_allow_congestion 1
# The router put long nets on M2 and M3 by default: on r28's tree a global route read setup -535.9 ps and TNS -520 ns
# at SS, 1,905 slew misses, and repair then ran for two hours. Assigned by wire resistance, the same route read
# -91.2 ps and TNS -18.0 ns with 867 slew misses, without overflow, in 28 minutes against two.
set grt_resistance_aware 1
# Each cell that repair adds on global routes reroutes its nets and then scans the whole routing grid (a stack sample
# of a probe on r28's tree: FastRouteCore::run under resizeToTargetSlew), so the top's repairs on global routes had
# not finished after two hours in r28, nor its repair_design after 40 minutes in the probe. The top leaves them to the
# repairs after the tree and the routed ECO.
set grt_repair 0

# FILL
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# CELL REPAIRS ON GLOBAL ROUTES
# Off at the top. Its slew, clock leaf and hold repairs add about 4,000 cells in the spine's band under the banks,
# and the detailed route's first pass counted several times the violations of the unrepaired route after incremental
# routes of the new nets, and a third more after a full global route of the repaired netlist, which also read worse
# setup (runs r32, r33). When on, each step is one batch, because repair commands reroute and scan the whole grid for
# every cell that they add at this level, and every net is routed again afterwards, since an incremental route in a
# session that read its global route from the database starts from a grid without the other nets' usage.
set grt_cell_repair 0
set grt_repair_reroute 1
# Five congestion iterations on an incremental route ended in minutes at the top (run r30), against hours at 50.
set grt_repair_iterations 5
# Global-route parasitics are calibrated on r29's extracted route against its global route, fitted per layer over
# 2,169 nets. The horizontal layers carry more coupling than the platform's values, as the spine packs them at
# minimum spacing, and the routed vias add resistance. Factors on the platform's values: resistance 0.92, 0.92, 1.51,
# 0.76, 1.72 and 0.63 on M2 to M7, capacitance 1.27, 1.29 and 1.44 on M2, M4 and M6. The calibrated estimate read
# -221.2 ps of setup at SS against -249.4 ps extracted, where the platform's values read -61.5 ps.
set grt_layer_rc {
    M2 0.042533 0.234368
    M3 0.033419 0.153955
    M4 0.030666 0.244370
    M5 0.014668 0.171593
    M6 0.020402 0.253650
    M7 0.007895 0.147030
}
# On the calibrated estimate of r29, these margins covered 99.9% of the endpoints and 99.6% of the slew misses that
# failed once extracted.
set grt_setup_margin 20.0
set grt_slew_limit [expr {$eco_slew_limit * 0.8}]
set grt_slew_group 8
# The clock pins' limit of 60 ps at TT, held at SS with the same margin.
set grt_clock_slew_limit [expr {60.0 * 0.8}]
# Routed hold read up to 11 ps worse than the platform's estimate (r29: -29.4 ps at FF against -18.6), on top of the
# routed ECO's margin of 6 ps.
set grt_hold_margin 16.0
# Rounds of hold delay cells.
set grt_hold_rounds 2

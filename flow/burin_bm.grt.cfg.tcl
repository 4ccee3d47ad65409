# CELL REPAIRS ON GLOBAL ROUTES
# The top is detail-routed once, so its slew, clock leaf and hold repairs are made on the global routes, with the
# routed ECO's choices, and the new cells' nets are routed incrementally. Each step is one batch, because repair
# commands reroute and scan the whole grid for every cell that they add at this level.
# On r29's global route they added 4,682 cells, most of them in the spine's top rows, which already held cells over
# 76% of their area, and the detailed route's first pass then counted 135,739 violations at 30% of its tiles, against
# 18,264 on r29 itself; it counted 135,988 without the hold cells, and r29's route with the threshold swaps alone
# counted what r29's did (runs r32, r33). A full global route of the repaired netlist needed 23 extra iterations
# against 9 and detoured to -785.6 ps of setup. On r33's placement, whose top rows hold 62%, they added 4,126 cells
# and the first router pass again counted 108,123 violations at 30% of its tiles. A full global route of that
# repaired netlist then ended without overflow after nine extra iterations (setup -173.8 ps at SS, calibrated), and
# the router's first pass on it counted 8,765 and 20,782 violations at 20% and 30% of its tiles, against 6,738 and
# 15,653 for r33's route without repairs (run r33). The incremental routes are the cause: an incremental route in a
# session that read its global route from the database starts from a grid without the other nets' usage. So the top
# takes the repairs and then routes every net again.
set grt_cell_repair 1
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

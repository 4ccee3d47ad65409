set design burin_bm
set level_macros {fakeregfile_128x64 fakeregfile_32x46}
set level_blocks {bm_bank}
set block_dir [file dirname $::env(BUILD_DIR)]/bm_bank

# SYNTHESIS
set clock_period 943
set synth_vts {LVT}
set clock_gate_min_flops 8
set synth_blackboxes {bm_bank}

# FLOORPLAN
set core_margin 1.08
# The spine and columns leave about 60,000 um2 for the top's 13,000 um2 of cells, since at 25,000 um2 (39.96 and 26 um)
# global routing overflowed along the spine (runs r14 and r17). The spine is a whole number of rows (296), or the
# banks' lower edge cuts a row and its end cells fail the placement check (run r18).
set spine_height 79.92
set column_width 58.0
set bank_channel 10.0
set macro_halo 1.0
set target_utilization 0.0
set top_layer M7
set pin_layers {M4 M5 M6 M7}

# POWER GRID
set strap_pitch 5.4

# PLACEMENT
set scan_chains_stitched 0
set stranded_cell_ceiling [expr {$core_margin + $spine_height}]
# At 0.55 the spine's cells gathered under the banks' pins: after r29's tree its rows 50 to 60, 60 to 70 and 70 to
# 80 um up held cells over 46%, 60% and 76% of their area, and the rows below 50 um under 7%. The detailed route's
# violations lie in that band (run r29), and the repairs on global routes overflowed it (run r32). The placer's
# target grew by about 1.4 times to the peak after the tree there, so 0.40 aims at a peak near 0.55.
set place_density 0.40
# Kept repairs during timing-driven placement grew the cells by 5.6% at 63% overflow, and the placer then diverged at
# 16% and reverted to 23% (run r05). Here the placer's repairs stay virtual and its steps are shorter. The placer
# also spreads cells where its own congestion estimate runs high.
set place_global_options {-keep_resize_below_overflow 0 -max_phi_coef 1.03 -routability_driven}
# Setup repair works on every failing endpoint. On run r19's placement it took 7.7 minutes and brought TNS from -351
# to -202 ns, where repair of the worst endpoint alone had left most of the failing paths as they were.
set setup_repair_tns 100
# The second legalization took run r23's worst path from -84.0 to -257.3 ps. A second repair and legalization on
# that database left -8.2 ps and TNS -49.5 ps, in 429 s at eight threads (run r25).
set repair_after_legalization 1

# LEGALIZATION
# The top's spine and columns fill up locally, so cells may move up to 2000 by 400 um (DPL-0036 at 500 sites).
set legalize_options {-max_displacement {2000 400}}

# The legalizer's time grows with its range whether or not a cell needs it. After 13,469 buffers on r13's stitched
# top it took 172 s at its default range and had not finished after 15 minutes at the wide one, and on the 80 um
# spine the first legalization after placement ran for 35 minutes (run r18), so the wide range is used only when the
# default range fails. The placement script asks for the same range, so it goes through this too.
# Synthesis reads this file too, and has no legalizer.
if {[info commands detailed_placement] ne "" && [info commands detailed_placement_wide] eq ""} {
    rename detailed_placement detailed_placement_wide
    proc detailed_placement {args} {
        if {$args eq $::legalize_options} {
            if {![catch {detailed_placement_wide}]} return
            puts "legalization: default range failed, widening to $args"
        }
        detailed_placement_wide {*}$args
    }
}

# FLOORPLAN CHECK
set pin_sides {dmaw_* west dmar_* west lnrx_* east lntx_* east * south}
set macro_orientation {
    fakeregfile_128x64 {west R0 east MY}
    fakeregfile_32x46 {west R0 east MY}
    bm_bank {west R0 east R0}
}
set logic_channel_min 1000.0

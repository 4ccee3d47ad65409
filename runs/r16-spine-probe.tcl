# Run r16: judges a floor plan of the top by its global-route overflow soon after placement, without clock tree.
# Usage: openroad -exit runs/r16-spine-probe.tcl, with LEVEL=burin_bm, BUILD_DIR and THREADS set as for a flow stage,
# on the 2_pdn.odb of that folder, or with PROBE_FROM=3_place or 4_cts on the flow's own placement or clock tree.
# PROBE_PLACE_OPTIONS adds options to the global placement and PROBE_DENSITY replaces its target density (run r17).
source flow/load.tcl
source flow/$level.backend.cfg.tcl
set from [expr {[info exists ::env(PROBE_FROM)] ? $::env(PROBE_FROM) : "2_pdn"}]
set placed [expr {$from ne "2_pdn"}]
read_db $out_dir/$from.odb
source $platform/setRC.tcl
read_sdc constraints/$design.func.sdc
set_dont_use $dont_use_cells

# PLACEMENT
# Wirelength-driven only, which is faster and enough to compare floor plans.
if {[info exists ::env(PROBE_DENSITY)]} {
    set place_density $::env(PROBE_DENSITY)
}
set probe_options [expr {[info exists ::env(PROBE_PLACE_OPTIONS)] ? $::env(PROBE_PLACE_OPTIONS) : {}}]
if {!$placed} {
    global_placement -density $place_density -pad_left 1 -pad_right 1 {*}$probe_options
    estimate_parasitics -placement
    repair_design -max_wire_length $max_wire_length
    detailed_placement {*}$legalize_options
    write_db $out_dir/probe_place.odb
}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

# From the clock tree's database (PROBE_FROM=4_cts), clock nets lose their non-default rule, as in run r14's probe.
if {$from eq "4_cts"} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            $net setNonDefaultRule NULL
        }
    }
}

# GLOBAL ROUTE
# A few iterations with overflow allowed, and clock nets without their rule, give the overflow map quickly.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $out_dir/congestion_probe.rpt -verbose
write_db $out_dir/probe.odb

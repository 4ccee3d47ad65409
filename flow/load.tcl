source flow/common.tcl
set level $::env(LEVEL)
set out_dir $::env(BUILD_DIR)
source flow/$level.cfg.tcl
set_thread_count $::env(THREADS)

# BANK VIEWS
# Up to placement the top reads the views of the placed bank. From the clock tree on, a stage sets
# routed_block_views and reads the views of the routed bank, abstract and timing alike.
proc block_view {block kind {corner SS}} {
    global block_dir
    set suffix [expr {$kind eq "lef" ? "" : "_$corner"}]
    if {[info exists ::routed_block_views]} {
        if {$kind ne "lef"} { set suffix _[dict get {SS slow TT typical FF fast} $corner] }
        return $block_dir/views/$block$suffix.$kind
    }
    return $block_dir/$block$suffix.$kind
}

# PHYSICAL LIBRARIES
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $level_macros {
    read_lef $lef_dir/$macro.lef
}
foreach block $level_blocks {
    read_lef [block_view $block lef]
}

# TIMING LIBRARIES
# Setup is timed at SS and hold at SS and FF. The macros have a typical view only, used at both corners.
set corners [expr {[info exists ::env(CORNER)] ? [list $::env(CORNER)] : {SS FF}}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [stdcell_libs $corner {LVT RVT SLVT}] {
        read_liberty -corner $corner $lib
    }
    foreach macro $level_macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
    foreach block $level_blocks {
        read_liberty -corner $corner [block_view $block lib $corner]
    }
}

proc check_supply_pins {} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr unconnected
            }
        }
    }
    if {$unconnected} { error "$unconnected supply pins are not connected" }
}

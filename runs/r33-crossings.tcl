# Run r33 probe: setup and hold endpoints on the crossings between the banks and the top, timed flat.
# It was run as the first 171 lines of scripts/flat_timing.tcl (commit aacbdb2, up to its constraints) followed
# by this file, with FLAT_CORNER=SS and FLAT_CORNER=FF, on run r30's final top and bank (r29's route).
set outs [get_pins -of_objects $banks -filter "direction == output"]
set ins [get_pins -of_objects $banks -filter "direction == input"]
proc hist {label side through limits} {
    set paths [find_timing_paths -path_delay $side -through $through -group_path_count 5000 -endpoint_path_count 1 -slack_max [lindex $limits end]]
    set counts [lmap l $limits {expr 0}]
    foreach p $paths {
        set s [get_property $p slack]
        set i 0
        foreach l $limits {
            if {$s < $l} { lset counts $i [expr {[lindex $counts $i] + 1}] }
            incr i
        }
    }
    set text {}
    foreach l $limits c $counts { lappend text "<$l: $c" }
    puts "hist $::corner $label [join $text {, }]"
}
set limits {0 20 40 60 80 100}
if {$corner eq "SS"} {
    hist "setup bank->top" max $outs $limits
    hist "setup top->bank" max $ins $limits
}
hist "hold bank->top" min $outs $limits
hist "hold top->bank" min $ins $limits

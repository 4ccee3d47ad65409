# Groups the failing setup endpoints at SS by register name (indices stripped) and prints the worst path of each
# family with the places of its cells, skipping steps shorter than 40 um (runs r18 to r20).
# Usage: openroad -exit runs/r19-families.tcl, with LEVEL, BUILD_DIR and THREADS set as for a flow stage and ODB
# naming the database.
source flow/load.tcl
read_db $::env(ODB)
source $platform/setRC.tcl
read_sdc constraints/$design.func.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 1
set paths [find_timing_paths -path_delay max -corner SS -group_path_count 20000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set seen [dict create]
set block [ord::get_db_block]
foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set key [regsub -all {\[[0-9]+\]} [regsub {/[A-Z]+$} $pin {}] {[]}]
    set key [regsub {\$_.*$} [regsub -all {\\} $key {}] {}]
    if {[dict exists $seen $key]} { dict incr seen $key; continue }
    dict set seen $key 1
    if {[dict size $seen] > 25} continue
    puts "=== [format %.1f [get_property $path slack]] $key"
    set lx -1; set ly -1
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        set inst [$block findInst [regsub {/[^/]+$} $name {}]]
        if {$inst eq "NULL"} { puts [format "  %8.1f %s" [get_property $point arrival] $name]; continue }
        lassign [$inst getLocation] x y
        set x [expr {$x/1000.0}]; set y [expr {$y/1000.0}]
        if {$lx < 0 || abs($x-$lx)+abs($y-$ly) > 40} {
            puts [format "  %8.1f %-60s %-22s (%.0f, %.0f)" [get_property $point arrival] [string range $name end-59 end] [[$inst getMaster] getName] $x $y]
        }
        set lx $x; set ly $y
    }
    puts [format "  %8.1f end" [get_property [lindex [get_property $path points] end] arrival]]
}
foreach key [dict keys $seen] { puts "count [dict get $seen $key] $key" }

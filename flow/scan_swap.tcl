source flow/load.tcl
read_db $out_dir/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every plain flop is replaced by the scan flop of the same drive and threshold voltage. The scan input is tied to
# the flop's own output until the chains are stitched, so that it neither floats nor loads a shared net.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    [$scan_inst findITerm D] connect $data
    [$scan_inst findITerm CLK] connect $clock
    [$scan_inst findITerm QN] connect $output
    [$scan_inst findITerm SI] connect $output
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# CLOCK GATES
# Synthesis ties the test enable of the gates that it infers low. Scan shift needs every gate open.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne "NULL" && [[$test_enable getNet] getName] eq [$scan_enable getName]} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
}

# Remove ties left without a load.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} { incr left }
}
puts "scan: $swapped flops swapped, $gates clock gates opened to scan_en, $left plain flops left"
if {$left} { error "$left plain flops have no scan twin" }

write_db $out_dir/1_scan.odb

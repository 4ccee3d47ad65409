set bank_master [[ord::get_db] findMaster bm_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# BANKS
# Four banks stand in a row at R0 on the spine, with plain channels between them.
for {set i 0} {$i < 4} {incr i} {
    set bank [find_instance bm_bank *u_bank$i]
    set x [expr {$llx + $column_width + $i * ($bank_width + $bank_channel)}]
    place_macro -macro_name [$bank getName] -location [list $x [expr {$lly + $spine_height}]] -orientation R0
}

# COLUMN MACROS
# The west column holds the DMA-to-link descriptor queue and ring-state table, the east column the link-to-DMA
# ones. They stand against the banks with their pins towards the port stages at the edge, so that the edge
# pins keep M4 free.
set middle [expr {$lly + $spine_height + $bank_height / 2}]
foreach {direction side} {tx west rx east} {
    set queue [find_instance fakeregfile_128x64 *desc_queue_$direction*]
    set table [find_instance fakeregfile_32x46 *ring_table_$direction*]
    if {$side eq "west"} {
        set queue_x [expr {$llx + $column_width - $macro_halo - 8.36}]
        set table_x [expr {$llx + $column_width - $macro_halo - 6.08}]
        set orientation R0
    } else {
        set queue_x [expr {$urx - $column_width + $macro_halo}]
        set table_x $queue_x
        set orientation MY
    }
    place_macro -macro_name [$queue getName] -location [list $queue_x [expr {$middle - 33.6}]] -orientation $orientation
    place_macro -macro_name [$table getName] -location [list $table_x [expr {$middle + 0.1}]] -orientation $orientation
}

# KEEP-OUTS
macro_halos $llx $lly $urx $ury $macro_halo
for {set i 0} {$i < 3} {incr i} {
    set x [expr {$llx + $column_width + $i * ($bank_width + $bank_channel) + $bank_width}]
    keep_out "channel $i" $x [expr {$lly + $spine_height}] [expr {$x + $bank_channel}] $ury
}

# PINS
# DMA pins on the west edge, link pins on the east edge, AHB, scan, clocks and resets on the south edge. An output
# port's handshake pins come first in its group, beside the input port's, near the output gate whose enable they
# drive (with them last, lntx_ready stood 110 um above the gate, run r28).
place_edge_pins [pin_groups {dmaw_* dmar_ready dmar_valid dmar_sop dmar_eop dmar_*}] left {M4 M6} $lly $ury
place_edge_pins [pin_groups {lnrx_* lntx_ready lntx_valid lntx_sop lntx_eop lntx_*}] right {M4 M6} $lly $ury
set south [pin_groups {clk rst_n scan_* ahb_* hclk hresetn}]
set spine_middle [expr {($llx + $urx) / 2}]
place_edge_pins $south bottom {M5 M7} [expr {$spine_middle - 40}] [expr {$spine_middle + 40}]

# PORT BUFFERS
# Every input gets a buffer of its own, and every output that leaves logic rather than a buffer. Clocks and the
# inputs held by case analysis are left out. The new buffers and tie cells are left unplaced for global placement,
# since the commands drop them off the rows.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
# buffer_ports skips inputs held by case analysis, which left scan_mode driving 22 gates across the die from its
# pin (1.29 ns of slew after r28's tree, since the repairs leave a net that a port drives alone). Those get theirs here.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set input_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} continue
    if {[$bterm getName] in $clock_ports} continue
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $masters] == 1 && [string match BUF* [lindex $masters 0]]} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name input_buffer_$input_buffers
    incr input_buffers
}
puts "floorplan: $input_buffers inputs held by case analysis buffered"
set output_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set drivers [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
    }]
    if {[llength $drivers] == 1 && [string match BUF* [lindex $drivers 0]]} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name output_buffer_$output_buffers
    incr output_buffers
}
puts "floorplan: $output_buffers outputs buffered"

# TIE CELLS
# One tie cell drove the reset pins of 18 distribution registers across the die (18 ns of slew, run r27), so every
# load gets its own.
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    set cell [get_lib_cells */[file dirname $tie]]
    repair_tie_fanout -separation 0 [get_name [get_property [lindex $cell 0] library]]/$tie
}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { $inst setPlacementStatus NONE }
}

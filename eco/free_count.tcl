set routed_block_views 1
source flow/load.tcl
source flow/$level.backend.cfg.tcl
read_db $::env(ECO_BASE)
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# BASE
# The base is the top's clocked database, or its finished one with the wires and fill taken out again. The flow's
# global route, detailed route and final stages then run on the result, as they ran on the base.
set wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr wires
    }
}
remove_fillers
puts "eco: base [file tail $::env(ECO_BASE)], wires of $wires nets removed"
set old_insts [$block getInsts]

proc find_inst_or_fail {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: $name is not in the base database" }
    return $inst
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "eco: [$inst getName] drives no net"
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: $name could not be made from $master" }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# A load belongs to the scan chain if it is a scan input, or a buffer that feeds scan inputs only.
proc scan_load {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
    foreach load [[output_net $inst] getITerms] {
        if {[$load isOutputSignal]} continue
        if {[[$load getMTerm] getName] ne "SI"} { return 0 }
    }
    return 1
}

# A count register must take its bank's count through buffers alone, so that its QN pin is the inverted count.
proc check_count_polarity {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "eco: [$inst getName] D has no driver" }
        set cell [$driver getInst]
        if {[string match "u_bank*" [$cell getName]]} {
            if {![string match "stat_free_count*" [[$driver getMTerm] getName]]} {
                error "eco: [$inst getName] D comes from [$cell getName]/[[$driver getMTerm] getName]"
            }
            return
        }
        if {![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
            error "eco: [$inst getName] D passes through [$cell getName] ([[$cell getMaster] getName])"
        }
        set net [[$cell findITerm A] getNet]
    }
    error "eco: [$inst getName] D: no bank pin within 16 buffers"
}

# FREE COUNT
# FREE_COUNT adds an index whose push is at the allocator's input. The status path sums each bank's registered free
# count with the count of indices held at the top, so the push is added to the registered count as it leaves its
# register. The count registers hold only an inverted output, and each bank's sum is formed on those outputs: a
# ripple of OR gates carries the inverted carry, and an XNOR gives each inverted sum bit. The scan chain keeps the
# register's own output, and every other load moves to the sum.
#
# The RTL adds the push inside the 4-bit held count, which wraps when the held count is already 15. That needs a
# bank count of 7 and four entries of that bank in each writer's candidates, so the registers name it. The sum then
# takes 16 off its upper five bits, by a borrow ripple of AND gates and an XOR on each inverted bit.
set moved 0
set made 0

proc place_at_inputs {inst} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [[$driver getInst] getLocation] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            incr count
        }
    }
    if {$count} { $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}] }
}

# Returns a net that is high when every listed net has its listed value, from gates placed at their inputs.
proc all_of {literals prefix} {
    global made
    set block [ord::get_db_block]
    set terms {}
    foreach {value gate_name} {0 NOR 1 AND} {
        set group {}
        foreach {net wanted} $literals {
            if {$wanted == $value} { lappend group $net }
        }
        while {[llength $group]} {
            set chunk [lrange $group 0 2]
            set group [lrange $group 3 end]
            if {[llength $chunk] == 1 && $value == 1} {
                lappend terms [lindex $chunk 0]
                continue
            }
            set master [dict get {NOR,1 INVx1 NOR,2 NOR2x1 NOR,3 NOR3x1 AND,2 AND2x2 AND,3 AND3x1} \
                $gate_name,[llength $chunk]]_ASAP7_75t_L
            set gate [new_cell $master ${prefix}_$made 0 0]
            set out [odb::dbNet_create $block ${prefix}_net_$made]
            incr made
            foreach net $chunk pin {A B C} {
                if {$net ne ""} { connect $gate $pin $net }
            }
            connect $gate Y $out
            place_at_inputs $gate
            lappend terms $out
        }
    }
    while {[llength $terms] > 1} {
        set chunk [lrange $terms 0 2]
        set terms [lrange $terms 3 end]
        set gate [new_cell [dict get {2 AND2x2 3 AND3x1} [llength $chunk]]_ASAP7_75t_L ${prefix}_$made 0 0]
        set out [odb::dbNet_create $block ${prefix}_net_$made]
        incr made
        foreach net $chunk pin {A B C} {
            if {$net ne ""} { connect $gate $pin $net }
        }
        connect $gate Y $out
        place_at_inputs $gate
        lappend terms $out
    }
    return [lindex $terms 0]
}

# The wrap term reads each register through a buffer of its own beside it, shared by the four banks' terms, so that
# the register's first stage keeps its load. Without them the taps on candidate_count[2] and [5] slowed the paths into
# u_ahb_core.direct_registered by about 15 ps (run r38).
set taps [dict create]

proc register_n {name} {
    global taps made
    if {[dict exists $taps $name]} { return [dict get $taps $name] }
    set register [find_inst_or_fail $name]
    lassign [$register getLocation] x y
    set tap [new_cell BUFx2_ASAP7_75t_L eco_free_count_tap_$made $x $y]
    set net [odb::dbNet_create [ord::get_db_block] eco_free_count_tap_net_$made]
    incr made
    connect $tap A [output_net $register]
    connect $tap Y $net
    dict set taps $name $net
    return $net
}

for {set bank 0} {$bank < 4} {incr bank} {
    set push [find_inst_or_fail "g_spine\\\[$bank\\\].u_slice.alloc_push\$_SDFF_PN0_"]
    lassign [$push getLocation] x y
    set tap [new_cell BUFx4f_ASAP7_75t_L eco_free_count_push_$bank $x $y]
    connect $tap A [output_net $push]
    set carry_n [odb::dbNet_create $block eco_free_count_carry_n_${bank}_0]
    connect $tap Y $carry_n

    # The wrap: the push, a bank count of 7, both candidate counts at 4 or more and all eight entries of this bank,
    # each as the value that its register's inverted output must show.
    set literals [list $carry_n 0]
    for {set bit 0} {$bit < 3} {incr bit} {
        lappend literals [register_n "u_allocator.bank_count\\\[$bank\\\]\\\[$bit\\\]\$_SDFF_PN0_"] 0
    }
    foreach writer {0 1} {
        lappend literals [register_n "candidate_count\\\[[expr {3 * $writer + 2}]\\\]\$_SDFF_PN0_"] 0
        for {set entry 0} {$entry < 4} {incr entry} {
            set base [expr {40 * $writer + 10 * $entry}]
            lappend literals [register_n "candidate_id\\\[[expr {$base + 8}]\\\]\$_DFF_P_"] [expr {1 - ($bank & 1)}]
            lappend literals [register_n "candidate_id\\\[[expr {$base + 9}]\\\]\$_DFF_P_"] [expr {1 - ($bank >> 1)}]
        }
    }
    set borrow [all_of $literals eco_free_count_wrap_$bank]

    for {set bit 0} {$bit < 9} {incr bit} {
        set count [find_inst_or_fail "bank_free_count\\\[[expr {9 * $bank + $bit}]\\\]\$_DFF_P_"]
        check_count_polarity $count
        set count_n [output_net $count]
        set loads {}
        foreach iterm [$count_n getITerms] {
            if {[$iterm isOutputSignal] || [scan_load $iterm]} continue
            lappend loads $iterm
        }
        if {[llength [$count_n getBTerms]]} { error "eco: [$count_n getName] reaches a port" }
        if {![llength $loads]} { error "eco: [$count getName] has no load outside the scan chain" }

        lassign [$count getLocation] x y
        set sum [new_cell XNOR2x1_ASAP7_75t_L eco_free_count_sum_${bank}_$bit $x $y]
        set sum_n [odb::dbNet_create $block eco_free_count_sum_n_${bank}_$bit]
        connect $sum A $count_n
        connect $sum B $carry_n
        connect $sum Y $sum_n
        if {$bit >= 4} {
            set wrapped [new_cell XOR2x1_ASAP7_75t_L eco_free_count_wrapped_${bank}_$bit $x $y]
            set wrapped_n [odb::dbNet_create $block eco_free_count_wrapped_n_${bank}_$bit]
            connect $wrapped A $sum_n
            connect $wrapped B $borrow
            connect $wrapped Y $wrapped_n
            if {$bit < 8} {
                set next_borrow [new_cell AND2x2_ASAP7_75t_L eco_free_count_borrow_${bank}_$bit $x $y]
                connect $next_borrow A $borrow
                connect $next_borrow B $sum_n
                set borrow [odb::dbNet_create $block eco_free_count_borrow_n_${bank}_[expr {$bit + 1}]]
                connect $next_borrow Y $borrow
            }
            set sum_n $wrapped_n
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $sum_n
            incr moved
        }
        if {$bit < 8} {
            set next [new_cell OR2x2_ASAP7_75t_L eco_free_count_carry_${bank}_$bit $x $y]
            connect $next A $carry_n
            connect $next B $count_n
            set carry_n [odb::dbNet_create $block eco_free_count_carry_n_${bank}_[expr {$bit + 1}]]
            connect $next Y $carry_n
        }
    }
}
puts "eco: free count sums on 4 banks, $moved loads moved to the sums, $made gates for the wrap, [dict size $taps] of them register taps"

# PORT SKEW
# The reset stage of unit 12 feeds lntx_valid, so it is a port register, and its clock leaf reaches it 53.1 ps before
# the port registers' mean at SS (run r34's sign-off, limit 47.2 ps). A buffer in front of its clock pin delays it.
# Its path to lntx_valid met the output budget by 22.3 ps there, so the two cells after its reset gate on that path
# take the faster threshold.
set stage [find_inst_or_fail {g_unit_reset\[12\].u_stage.stage}]
set leaf [[$stage findITerm CLK] getNet]
lassign [$stage getLocation] x y
set delay [new_cell BUFx2_ASAP7_75t_L eco_port_skew_clock_0 $x $y]
set stage_clock [odb::dbNet_create $block eco_port_skew_clock_net_0]
$stage_clock setSigType CLOCK
connect $delay A $leaf
connect $delay Y $stage_clock
connect $stage CLK $stage_clock
foreach {name master} {_96348_ NOR2x1_ASAP7_75t_SL output_buffer_33619 BUFx2_ASAP7_75t_SL} {
    set inst [find_inst_or_fail $name]
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} from
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} to
    if {$from ne $to} { error "eco: $name is [[$inst getMaster] getName], not a $to" }
    $inst swapMaster [$db findMaster $master]
}

# PLACEMENT
# Every cell of the base stays where it is, and the new cells are legalized around them.
foreach inst $old_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement {*}$legalize_options
foreach inst $old_insts {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

write_db $out_dir/4_cts.odb

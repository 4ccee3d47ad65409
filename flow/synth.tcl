yosys -import

set level $::env(LEVEL)
set out_dir $::env(BUILD_DIR)
source flow/common.tcl
source flow/$level.cfg.tcl

# LIBRARIES
set map_libs [stdcell_libs SS $synth_vts]
foreach lib $map_libs {
    read_liberty -lib -overwrite $lib
}
foreach macro $macro_masters {
    read_liberty -lib -overwrite $lib_dir/$macro.lib
}

# RTL
set blackboxes [list --blackboxed-module bm_clock_gate --blackboxed-module bm_reset_stage]
foreach module $synth_blackboxes {
    lappend blackboxes --blackboxed-module $module
}
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$blackboxes {*}$::env(RTL_FILES)
hierarchy -check -top $design

# CLOCK GATE AND RESET STAGE WRAPPERS
# The reset stages are kit cells from here on, so that the optimizer does not merge the copies back into one.
techmap -map flow/bm_clock_gate_map.v c:* t:bm_clock_gate %i
techmap -map flow/bm_reset_stage_map.v c:* t:bm_reset_stage %i
hierarchy -check -top $design

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc -run :fine
synth -top $design -flatten -noabc -run fine:check
opt -purge

# ENABLES TO CLOCK GATES
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*

# FLOPS
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
set liberty_args {}
foreach lib $map_libs {
    lappend liberty_args -liberty $lib
}
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script flow/abc_delay.script {*}$liberty_args {*}$dont_use_args \
    -dont_use SDF* -dont_use ICG* -constr $constraints -D $clock_period
splitnets
opt_clean -purge

# BLOCK INSTANCES
# A hardened block keeps its default parameters, which the netlist must not repeat on the instance.
foreach module $synth_blackboxes {
    set dump [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
        setparam -unset $name t:$module
    }
}

# TIES AND FEEDTHROUGHS
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $out_dir/synth_check.txt check -mapped
set stat_libs $liberty_args
foreach macro $macro_masters {
    lappend stat_libs -liberty $lib_dir/$macro.lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_libs
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v

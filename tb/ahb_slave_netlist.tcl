yosys -import

set out_dir $::env(OUT_DIR)

# The slave, and the reset crossing that the top places in front of the core side of the handshake, each through the
# flow's own steps up to technology mapping, so that the state machine is recoded as it is for the layout. Enables
# and synchronous resets then become multiplexers in front of plain flops, as the kit's flops have neither.
foreach top {bm_ahb_slave bm_reset_crossing} {
    design -reset
    read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$::env(RTL_FILES)
    hierarchy -check -top $top
    tee -o $out_dir/$top.synth.log synth -top $top -flatten -noabc -run :fine
    synth -top $top -flatten -noabc -run fine:check
    opt -purge
    dffunmap
    opt_clean -purge
    check -assert
    write_verilog -noattr -noexpr $out_dir/$top.v
}

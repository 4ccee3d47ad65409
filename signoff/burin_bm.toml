include = "signoff/burin_bm.limits.toml"
design = "design.json"
patience = 4

# The layout judged, by default the flow's own (another with -D top=FOLDER).
[vars]
top = "build/burin_bm"

[files]
synth = "build/burin_bm/synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/burin_bm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/burin_bm.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name = "bm_bank"
lef = "build/bm_bank/views/bm_bank.lef"
gds = "build/bm_bank/final.gds"
lib = { slow = "build/bm_bank/views/bm_bank_slow.lib", fast = "build/bm_bank/views/bm_bank_fast.lib", typical = "build/bm_bank/views/bm_bank_typical.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan pins in functional use take half a core cycle, like the scan flops' own shift paths.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4715]
output_ns = [0.0, 0.4715]

# In scan shift only the chains matter, and every other port keeps its functional budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

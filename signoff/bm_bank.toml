include = "signoff/bm_bank.limits.toml"
design = "designs/bm_bank.json"
patience = 3

[files]
synth = "build/bm_bank/synth.v"
odb = "build/bm_bank/final.odb"
gds = "build/bm_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bm_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bm_bank.shift.sdc"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The bank's share of each cycle at its pins: the top spends the rest on its spine wires.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5658]
output_ns = [0.0, 0.5658]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

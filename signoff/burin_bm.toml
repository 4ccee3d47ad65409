include = "signoff/burin_bm.limits.toml"
design = "design.json"
patience = 4

# The layout judged, by default the top's ECO on its base database (another with -D top=FOLDER).
[vars]
top = "build/burin_bm_eco"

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

# AHB fields that the register map leaves out. Every access acts on the whole word, htrans[1] alone tells a transfer
# from IDLE and BUSY, no writable field is wider than 11 bits, and no register is wider than 24 bits.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave decodes haddr[11:2] and htrans[1] only, ignores hsize, and its writable fields use hwdata[10:0]"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]",
    "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "no register is wider than 24 bits, and bits not listed in the register map read as zero"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["request_toggle", "acknowledge_toggle"]
reason = "AHB request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["request_address", "request_write", "request_wdata"]
reason = "request fields are held in hclk registers from before the request toggle until its acknowledge, and the core loads them on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["response_data"]
reason = "read data is held in a core register from before the acknowledge toggle until the next request, and hreadyout rises only after the acknowledge has passed its synchronizer, so the master samples settled data"

# In scan shift scan_mode holds every reset synchronizer and crossing released, so the raw resets reach no running
# logic there.
[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "scan_mode holds every reset synchronizer, reset crossing and distribution register released in scan shift"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_slave.taken"]
reason = "taken is cleared by hresetn itself so that no transfer is taken in reset; on the edge at which hresetn is released the master, reset by the same hresetn, still drives IDLE, so taken loads 0 whichever way that edge resolves, and the first transfer after it is taken; make ahb-reset-race checks this at gate level with metastable flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously and released through the core reset synchronizer and the distribution registers in clk, which load the synchronizer's output; the AHB slave in hclk and the core side of the handshake read it only through a reset crossing, a reset synchronizer followed by two plain flops"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
reason = "asserted asynchronously and released through the AHB reset synchronizer in hclk; the core side of the handshake in clk reads it only through a reset crossing, a reset synchronizer followed by two plain flops"

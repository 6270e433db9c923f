# ============================================================
# rdc_top.toml : sign-off configuration of the top level
# ============================================================
include = "signoff/rdc_top.limits.toml"
design  = "designs/rdc_top.json"

[files]
synth = "build/rdc_top/synth.v"
odb   = "build/rdc_top/final.odb"
gds   = "build/rdc_top/final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rdc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdc_top.shift.sdc"]

# ------------------------------------------------------------
# Macros and the hardened partition
# ------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "rdc_chan"
lef  = "build/rdc_chan/rdc_chan.lef"
gds  = "build/rdc_chan/final.gds"
lib  = { slow = "build/rdc_chan/rdc_chan.slow.lib", typical = "build/rdc_chan/rdc_chan.typical.lib", fast = "build/rdc_chan/rdc_chan.fast.lib" }

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# ============================================================
# rdc_chan.toml : sign-off configuration of the channel partition
# ============================================================
include = "signoff/rdc_chan.limits.toml"
design  = "designs/rdc_chan.json"

[files]
synth = "build/rdc_chan/synth.v"
odb   = "build/rdc_chan/final.odb"
gds   = "build/rdc_chan/final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rdc_chan.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rdc_chan.shift.sdc"]

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# ============================================================
# rdc_chan_b.toml : sign-off of the partition with the waiter cap
# ============================================================
include = "signoff/rdc_chan.limits.toml"
name    = "rdc_chan_b"
design  = "designs/rdc_chan_b.json"

[files]
synth = "build/rdc_chan_b/flow/rdc_chan/synth.v"
odb   = "build/rdc_chan_b/final.odb"
gds   = "build/rdc_chan_b/final.gds"

# ------------------------------------------------------------
# ECO start
# ------------------------------------------------------------
# Revision B is an ECO on revision A's routed partition, so the pins and
# the outline must not move.
[frozen]
start = "build/rdc_chan/final.odb"
keep  = ["pins", "outline"]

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

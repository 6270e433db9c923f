# ============================================================
# rdc_chan_b.toml : sign-off of the partition with the waiter cap
# ============================================================
include = "signoff/rdc_chan_b.limits.toml"
name    = "rdc_chan_b"
design  = "designs/rdc_chan_b.json"

[files]
synth = "build/rdc_chan_b/flow/rdc_chan/synth.v"
odb   = "build/rdc_chan_b/final.odb"
gds   = "build/rdc_chan_b/final.gds"

# ------------------------------------------------------------
# ECO start
# ------------------------------------------------------------
# The specification's limits keep the pins, pin order, outline, placement
# and clock tree of revision A's routed partition. Revision B has no routed
# ECO yet, so the exceptions come from the rehearsal's patch on the
# synthesized netlists (make eco-b-rehearsal, run E2), not from a routed
# ECO. That patch adds the four cap registers on the clock leaf of merge_en
# and removes no start cell (the 624 cells whose nets it drives anew stay,
# without a load). It is not placed, so the cells that the routed ECO moves
# are not known yet.
[frozen]
start  = "build/rdc_chan/eco.odb"
except = [
  "u_regs.waiter_cap[0]$_SDFFE_PN0P_",
  "u_regs.waiter_cap[1]$_SDFFE_PN0P_",
  "u_regs.waiter_cap[2]$_SDFFE_PN0P_",
  "u_regs.waiter_cap[3]$_SDFFE_PN0P_",
]
reason = "the waiter cap registers (CTRL[11:8]) are new flops on the existing clock leaf of merge_en, named as in revision B's netlist"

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
# Port budgets, derived from the top floorplan
# ------------------------------------------------------------
# Each budget is the top register's clock-to-output plus its wire to the
# farthest partition copy, and for outputs the logic and setup ahead of the
# top's capturing register (derivation in the partition SDC).
[[timing.port]]
name      = ["lk_valid*", "lk_addr*", "lk_mask*", "lk_tag*", "lk_ready*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["bq_*"]
modes     = ["func"]
input_ns  = [0.0, 0.150]
output_ns = [0.0, 0.200]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["ret_*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["rst_n", "clk"]
modes     = ["func"]
input_ns  = [0.0, 0.350]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["wl_*"]
modes     = ["func"]
output_ns = [0.0, 0.600]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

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

# Channel partition rdc_chan, placed four times in rdc_top.
# Shared by revision A (rdc_chan) and revision B (rdc_chan_b).
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the planned 24,000

[limits]
ir_drop_pct = 0.8                  # partition's share of the 2.5% static drop

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 0.6
macro_mw.fakeregfile_32x46 = 0.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

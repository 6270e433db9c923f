# ============================================================
# rdc_return_pick.tcl : one-hot pick against the priority-chain pick
# ============================================================

yosys -import

# Memories and clock gates are replaced by the same stand-ins on both sides,
# so that every register is matched by name and proved by induction.
read_slang --ignore-assertions formal/rdc_return_stubs.sv rtl/rdc_pkg.sv rtl/rdc_clock_gate.sv \
  rtl/rdc_ram_64x256.sv $::env(GOLD) $::env(GATE) --top rdc_return_gold --top rdc_return_gate
setattr -mod -unset top rdc_return_gold rdc_return_gate
yosys proc
flatten
opt_clean
memory_map
opt -fast

equiv_make rdc_return_gold rdc_return_gate equiv
hierarchy -top equiv
async2sync
equiv_simple
equiv_induct
equiv_status -assert

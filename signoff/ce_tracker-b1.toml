include = [
  "signoff/ce_tracker.limits.toml", "signoff/ce_tracker.feeds.toml", "signoff/ce_tracker-b1.frozen.toml",
]
design = "designs/ce_tracker-b1.json"

# The synthesis that the final netlist is compared with is B1's, with its operators built as A1's
# synthesis built them (make synth-b0-aligned-ce_tracker in A1's tree), since the ECO keeps A1's
# cells for all that B1 leaves unchanged.
[files]
synth = "build/a1/build/synth_b0_aligned/ce_tracker/synth.v"
def = "build/a1/build/pnr/ce_tracker/b0/final.def"
gds = "build/a1/build/pnr/ce_tracker/b0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ce_tracker.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ce_tracker.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# PARTITION PORT BUDGETS
# Every port is registered next to its pin, and the partition owns 30% of the period on each
# side, so the constraints give 70% of the period to the logic outside.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# SCAN
# Scan flops replace plain flops after the floorplan and the chains are stitched after global
# placement, so the functional mode compares the netlist with scan_en held low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout"

# UNREAD INPUTS
# The partitions share one register bus, whose data is 32 bits wide, and the tracker's registers
# are at most 16 bits wide.
[[allow]]
what = "unread_input"
names = [
  "config_write_data[16]", "config_write_data[17]", "config_write_data[18]", "config_write_data[19]",
  "config_write_data[20]", "config_write_data[21]", "config_write_data[22]", "config_write_data[23]",
  "config_write_data[24]", "config_write_data[25]", "config_write_data[26]", "config_write_data[27]",
  "config_write_data[28]", "config_write_data[29]", "config_write_data[30]", "config_write_data[31]",
]
reason = "the tracker's registers use only the low 16 bits of the shared register bus"

# ECO SIZE
# In B1, B0's pilot-loss flag is a layout ECO on A1's routed tracker, whose start and
# exceptions stand in the generated [frozen] table.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400

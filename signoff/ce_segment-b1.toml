include = [
  "signoff/ce_segment.limits.toml", "signoff/ce_segment.feeds.toml", "signoff/ce_segment-b1.frozen.toml",
]
design = "designs/ce_segment-b1.json"

# B1's segment is B0's routed segment with the mend of its output pass as a layout ECO, as A1's is
# A0's. The synthesis that the final netlist is compared with is B1's, with its operators built as
# A0's synthesis built them (make synth-b0-aligned-ce_segment in A1's tree), since B0's layout
# keeps A0's cells for all that B0 leaves unchanged.
[files]
synth = "build/a1/build/synth_b0_aligned/ce_segment/synth.v"
def = "build/a1/build/pnr/ce_segment/b0/final.def"
gds = "build/a1/build/pnr/ce_segment/b0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ce_segment.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ce_segment.shift.sdc"]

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
# Every partition has the same sequence event pins. The segment counts its own symbols from its
# tone lane, in step with the top's sequencer.
[[allow]]
what = "unread_input"
names = ["sequence_valid", "sequence_kind", "sequence_symbol"]
reason = "the segment counts its symbols from its own tone lane and does not need the sequence events"

# ECO SIZE
# B0's edge smoothing is a layout ECO on A0's routed segment (B0's own configuration), and the
# mend a second one on B0's, whose start and exceptions stand in the generated [frozen] table.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400

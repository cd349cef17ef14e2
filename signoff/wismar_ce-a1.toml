include = ["signoff/wismar_ce.limits.toml", "signoff/wismar_ce.feeds.toml"]
design = "designs/wismar_ce-a1.json"

[files]
synth = "build/a1/build/synth/wismar_ce/synth.v"
def = "build/a1/build/pnr/wismar_ce/final.def"
gds = "build/a1/build/pnr/wismar_ce/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wismar_ce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wismar_ce.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# SCAN PORTS IN FUNCTIONAL MODE
# The chains carry no data with scan_en held at 0, so their ports get a token budget that
# keeps the wires to the partitions timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# PARTITIONS
# Each partition comes in with the abstract and timing views of its routed layout and its GDS.
[[macro]]
name = "ce_segment"
lef = "build/a1/build/pnr/ce_segment/views/ce_segment.lef"
gds = "build/a1/build/pnr/ce_segment/final.gds"

[macro.lib]
slow = "build/a1/build/pnr/ce_segment/views/ce_segment_slow.lib"
typical = "build/a1/build/pnr/ce_segment/views/ce_segment_typ.lib"
fast = "build/a1/build/pnr/ce_segment/views/ce_segment_fast.lib"

[[macro]]
name = "ce_tracker"
lef = "build/a1/build/pnr/ce_tracker/views/ce_tracker.lef"
gds = "build/a1/build/pnr/ce_tracker/final.gds"

[macro.lib]
slow = "build/a1/build/pnr/ce_tracker/views/ce_tracker_slow.lib"
typical = "build/a1/build/pnr/ce_tracker/views/ce_tracker_typ.lib"
fast = "build/a1/build/pnr/ce_tracker/views/ce_tracker_fast.lib"

# SCAN
# Scan flops replace plain flops after the floorplan and the chains are stitched after global
# placement, so the functional mode compares the netlist with scan_en held low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout"

# RESET
# rst_n is asynchronous and reaches only the first stage of the two-stage reset synchronizer.
# In shift mode the synchronizer is outside the chains and nothing is searched.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_n"]
modes = ["func"]
reason = "the asynchronous reset pin is released into clk_bb through the two-stage reset synchronizer"

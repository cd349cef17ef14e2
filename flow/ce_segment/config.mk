export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN
# The flow starts from the synthesized netlist. Its SDC is the functional one, which the Makefile
# puts in place of the flow's own synthesis results.
export DESIGN_NAME = ce_segment
export DESIGN_NICKNAME = ce_segment
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/ce_segment/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ce_segment.func.sdc

# LIBRARIES
# LVT comes first, so taps, ties, hold buffers and clock buffers are LVT.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner is read only to write the partition's typical timing view.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform's list with DFFHQx4, which has no scan twin, and every SLVT sequential cell added,
# so that repair keeps flops, latches and clock gates in LVT. The platform assigns the list after
# this file, so it is set with override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# FLOORPLAN
# The outline is fixed at 131.06 x 259.95 um (34,068 um2; the limit is 34,100), with a margin of
# 1.08 um to the core. It is the outline that 46% utilization at an aspect ratio of 2 gave the
# netlist of run R9, on which the top's row, channels and feed points were set. Sizing the core
# by CORE_UTILIZATION instead would let every netlist change move the partition's outline, and
# the top's with it: the RTL change after the freeze added 29 um2 of cells and took the die to
# 34,133 um2 (run R13). The floorplan check holds the synthesized netlist's cells and banks to
# 46% of this core, within half a point.
export DIE_AREA = 0 0 131.06 259.95
export CORE_AREA = 1.08 1.08 129.98 258.87
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_dont_use.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/ce_segment/pins.tcl

# SCAN FLOPS
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl

# MACROS
# Rows stop 2 um from each bank, and a soft keep-out beyond that is left to the hold buffers
# of the bank inputs. At up to five BUFx2 on each of a bank's 138 inputs they need about 0.6 um
# of every row along the 84 um pin edge, so 3 um leaves the legalizer room.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ce_segment/macros.tcl
# Banks stacked edge to edge leave the lowest read pin of the upper bank no room for a wire next
# to the lower bank's obstruction (two M4 spacing markers in the first route), so the stack has
# a gap of ten M4 tracks.
export BANK_GAP = 0.48
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export HOLD_KEEPOUT_WIDTH = 3.0
export MACRO_ORIENTATIONS = R0 MY

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/ce_segment/pdn.tcl

# PLACEMENT
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 1

# SCAN CHAINS
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_STRIPE_WIDTH = 6
export SCAN_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 24

# CHECKS AND OUTPUTS
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/placed.tcl
export PLACED_DEF = $(PROJECT_DIR)/build/pnr/ce_segment/placed.def

# RUN
export NUM_CORES = 4
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# Port delays count from the mean clock arrival, which the SDC finds only once the tree is
# built, so the stock repair after the tree is skipped and the hook reads the SDC again first.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(SDC_FILE)
export CLOCK_WIRE_LAYERS = M4 M5
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_wires.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree.tcl
# The banks are clocked from the tree's third level, ahead of the registers, through a tap next
# to the tree buffer and a buffer of their own at each clock pin. The advance takes time from the
# write and address paths, which start at registers, and gives it to the read path. It covers the
# banks' 50 ps input hold at FF, and the read data's 218 ps clock-to-output still covers the
# registers' hold there.
export SRAM_MASTER = fakeram_256x128
export SRAM_CLOCK_PIN = clk
export SRAM_CLOCK_LEVEL = 3
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# The registers on port paths must arrive within 30 ps of the mean, at every corner.
export CLOCK_SKEW_LIMIT = 25
export HOLD_SLACK_MARGIN = 10

# PORT BUFFERS
# The clock has its tree, and scan_en is held in both modes and has its tree from the scan
# stitching, so neither gets a port buffer.
export PORT_BUFFER = BUFx4_ASAP7_75t_L
export PORT_BUFFER_MASTERS = ^(BUF|HB)
export PORT_BUFFER_EXCLUDE = clk_bb scan_en

# ROUTING
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/routed.tcl

# FINISH
# The hook also writes the source of the partition's timing views.
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_timing.tcl
export VIEW_SOURCE = 6_abstract

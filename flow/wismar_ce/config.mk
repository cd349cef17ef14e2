export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
# A revision laid out on other partition layouts names their folder, such as b0/.
PARTITION_REVISION ?=
PARTITION_VIEWS = $(PROJECT_DIR)/build/pnr/$(1)/$(PARTITION_REVISION)views

# DESIGN
export DESIGN_NAME = wismar_ce
export DESIGN_NICKNAME = wismar_ce
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/wismar_ce/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/wismar_ce.func.sdc

# LIBRARIES AND PARTITION VIEWS
# The partitions come in as blocks, with the abstract and the timing views of their routed layout.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(call PARTITION_VIEWS,ce_segment)/ce_segment.lef \
  $(call PARTITION_VIEWS,ce_tracker)/ce_tracker.lef
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/pnr/ce_segment/$(PARTITION_REVISION)final.gds \
  $(PROJECT_DIR)/build/pnr/ce_tracker/$(PARTITION_REVISION)final.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
  $(call PARTITION_VIEWS,ce_segment)/ce_segment_slow.lib \
  $(call PARTITION_VIEWS,ce_tracker)/ce_tracker_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(call PARTITION_VIEWS,ce_segment)/ce_segment_fast.lib \
  $(call PARTITION_VIEWS,ce_tracker)/ce_tracker_fast.lib

# The platform's list with DFFHQx4, which has no scan twin, and every SLVT sequential cell added,
# so that repair keeps flops, latches and clock gates in LVT. The platform assigns the list after
# this file, so it is set with override.
# The platform bars every fractional-drive cell (*xp*). Here the hold buffers HB1xp67 to HB4xp67
# stay free, since each one gives hold repair the delay of two to four BUFx2, so the list names
# the other such cells by their first letter.
FRACTIONAL_DRIVE_CELLS := $(foreach letter,A B C D E F G I J K L M N O P Q R S T U V W X Y Z,$(letter)*xp*_ASAP7*) \
  HA*xp*_ASAP7*
override export DONT_USE_CELLS = *x1p*_ASAP7* $(FRACTIONAL_DRIVE_CELLS) SDF* ICG* DFFHQx4* \
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# FLOORPLAN
# The flow's first outline only has to hold the partitions. The footprint script replaces it
# with the one that the partition row and the two strips give, twice as wide as high, and
# places the partitions and pins.
export CORE_UTILIZATION = 70
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 1.08
export TOP_SOUTH_STRIP = 22
export TOP_NORTH_STRIP = 12
export TOP_CHANNEL_MAX = 12
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/floorplan_dont_use.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/wismar_ce/floorplan.tcl
export MACRO_ORIENTATIONS = R0

# Rows are cut 6.5 um to each side of a partition, so channels of up to 13 um hold no rows.
# Rows that short would get no taps.
export MACRO_ROWS_HALO_X = 6.5
export MACRO_ROWS_HALO_Y = 1

# SCAN FLOPS
# The reset synchronizer stays out of the chains, so no chain ends on its first stage.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export SCAN_EXCLUDE = u_reset_sync.*

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/wismar_ce/pdn.tcl

# PLACEMENT
# Repair keeps slews 20% under the limits. With no margin two long wires of R9 ended 1% and 2%
# over the 320 ps limit at sign-off's extraction.
export SLEW_MARGIN = 20
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 1

# STRIPS AND SCAN CHAINS
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/wismar_ce/global_place.tcl
export STRIP_NET_FANOUT = 16
export SCAN_STRIPE_WIDTH = 20
export SCAN_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 24

# CHECKS AND OUTPUTS
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/placed.tcl
export PLACED_DEF = $(PROJECT_DIR)/build/pnr/wismar_ce/placed.def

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
export PRE_CTS_TCL = $(FLOW_DIR)/wismar_ce/clock_trunk.tcl
export TOP_CLOCK_NET = clk_bb
export TOP_CLOCK_GATE = ICGx1_ASAP7_75t_*
export TOP_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export TOP_TRUNK_SPACING = 80
# The tree below the taps is built of the LVT buffers that the partitions' trees are made of, so
# that the top's registers and the partitions' track from corner to corner. Left to choose, the
# builder took SLVT buffers and the hold buffers that repair may use.
export TOP_CLOCK_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export TOP_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export TOP_EARLY_SINKS = u_input_stage*.u_data_gate.*
export TOP_EARLY_STAGES = 9
export POST_CTS_TCL = $(FLOW_DIR)/scripts/clock_tree.tcl
# The registers on port paths must arrive within 30 ps of the mean, at every corner.
export CLOCK_SKEW_LIMIT = 25
export HOLD_SLACK_MARGIN = 5
# The top's deep tree clocks its own registers after the partitions' (by 19 ps at SS and 10 ps
# at FF against the mean of all registers, run R11, flat timing), so with 8 ps of hold
# uncertainty about 1,700 port and partition-output paths need hold buffers, more than the
# repair's default share of the cells.
export HOLD_REPAIR_ARGS = -max_buffer_percent 60

# PORT BUFFERS
# The clock has its tree, and scan_en is held in both modes and has its tree from the scan
# stitching, so neither gets a port buffer.
export PORT_BUFFER = BUFx4_ASAP7_75t_L
export PORT_BUFFER_MASTERS = ^(BUF|HB)
export PORT_BUFFER_EXCLUDE = clk_bb scan_en

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/wismar_ce/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/wismar_ce/routed.tcl
# The patch mends only the ends that miss at global routing. The ECO stage judges the routed
# layout on sign-off's extraction and mends what detailed routing takes under zero. With 8 ps here
# the patch put 197 cells on the top of R16's trials, about 175 of them on ends that met.
export HOLD_PATCH_MARGIN = 0
export HOLD_PATCH_BUFFER = HB2xp67_ASAP7_75t_L

# FINISH
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_timing.tcl

# ECO ON THE ROUTED LAYOUT
# The hold guard compares the top's registers with every register of the design timed flat, so
# the stage reads the partitions' routed netlists and extractions beside the top's.
PARTITION_RESULTS = $(PROJECT_DIR)/build/pnr/$(1)/results/asap7/$(1)/$(if $(PARTITION_REVISION),$(PARTITION_REVISION:/=),base)
export ECO_PARTITIONS = $(foreach partition,ce_segment ce_tracker,$(partition) \
  $(call PARTITION_RESULTS,$(partition))/6_final.v $(call PARTITION_RESULTS,$(partition))/6_final.spef)
export ECO_FLAT_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# TOOLS
SYNTH_TOOL ?= gatesyn
EQUIV_TOOL ?= eqcheck
LAYOUT_TOOL ?= $(shell command -v laypnr)
TOOL_THREADS ?= 4

# LIBRARIES
# Slow corner only. LVT comes first because the first library sets the units and the flops,
# SLVT adds faster logic for critical paths, and the macro comes last.
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_FILES := \
  $(ASAP7_NLDM)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(ASAP7_NLDM)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/fakeram_256x128.lib
export LIBERTY_FILES

# The equivalence checker also reads the SLVT flops, so that it can name any cell that layout
# repair may have swapped in.
EQUIV_LIBERTY_FILES := $(LIBERTY_FILES) $(ASAP7_NLDM)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

# SYNTHESIS
# $(call synthesize,TOP,SDC,FILE_LIST,OUT_DIR,BLACK_BOXES)
synthesize = TOOL_THREADS=$(TOOL_THREADS) $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(5)

# $(call synthesis_finished,LOG): the log's line that the netlist was written.
synthesis_finished = grep -q -E "\[FLOW-040\]" $(1)

# EQUIVALENCE
EQUIV_DIR := build/eqcheck

# $(call equivalence,TOP,FILE_LIST,NETLIST,STAGES_DIR,WORK_DIR,OPTIONS,BLACK_BOXES)
equivalence = SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) TOOL_THREADS=$(TOOL_THREADS) \
  LIBERTY_FILES="$(EQUIV_LIBERTY_FILES)" BLACK_BOXES="$(7)" tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) $(6)

# LAYOUT
# The stock flow runs the router in place of OpenROAD, with the synthesized netlist and the
# functional constraints standing in for its own synthesis step.
layout_flow = $(MAKE) -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(TOOL_THREADS)

# CLOCK TREE AND ROUTING
# The tree builder trades skew for setup slack unless it is given a bound. The bound is the
# level's CLOCK_SKEW_LIMIT in ps, which the stock flow's make reads from the level's config.mk.
route_flow = $(layout_flow) 'CTS_ARGS=$$(if $$(CLOCK_SKEW_LIMIT),-max_skew $$(CLOCK_SKEW_LIMIT))'

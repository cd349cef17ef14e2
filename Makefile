SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.NOTPARALLEL:
.NOTINTERMEDIATE:

include tools/tools.mk
include tools/b0.mk

# With ECO_FROM naming the root of another build of the project, the levels of ECO_FROM_LEVELS
# are laid out as ECOs on that build's routed layouts (section LAYOUT ON ANOTHER BUILD'S LEVELS).
# A1's tree names the project's own root, and the project's own build leaves it empty.
ECO_FROM ?=
ECO_FROM_LEVELS := $(if $(ECO_FROM),ce_segment)
ECO_FROM_B0_LAYOUTS := $(addprefix build/pnr/,$(addsuffix /b0/final.def,$(ECO_FROM_LEVELS)))
ECO_FROM_B0_PATCHES := $(addprefix build/pnr/,$(addsuffix /b0/eco.patch,$(ECO_FROM_LEVELS)))

LEVELS := ce_segment ce_tracker wismar_ce
PARTITIONS := ce_segment ce_tracker
BLACK_BOXES_wismar_ce := $(PARTITIONS)
RTL_FILES := $(wildcard rtl/*.sv)
PYTHON ?= python3

.PHONY: all synth early equiv ci ci-function ci-flow ci-early ci-a1 ci-function-a1 ci-flow-a1 reset-check pilot-loop clean-synth \
	$(addprefix synth-,$(LEVELS)) $(addprefix early-,$(LEVELS)) \
	$(addprefix place-,$(LEVELS)) $(addprefix check-,$(LEVELS)) $(addprefix picture-,$(LEVELS)) \
	$(addprefix equiv-,$(LEVELS)) $(addprefix equiv-placed-,$(LEVELS))

all: synth

# SYNTHESIS
# Each level is synthesized on its own. The top keeps the partitions as black boxes, so that
# its netlist and cell count hold only its own logic.
synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: build/synth/%/synth.v build/synth/%/cells.txt
	$(PYTHON) scripts/check_slvt.py $< --top $*

# A stage is redone when the contents of its inputs change, not their dates, so that a build
# folder kept across fresh checkouts stays valid. Each stamp holds the hash of those contents.
FORCE:

# The design file also lists the bench's runs, so the stamp holds the list of RTL files drawn
# from it, not the design file itself. The list is rewritten only when it changes.
build/synth/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/design_files.py --exclude tb/ designs/$*.json > $(@D)/files.next
	cmp -s $(@D)/files.next $(@D)/files.f || cp $(@D)/files.next $(@D)/files.f
	$(PYTHON) scripts/stamp.py $@ $(@D)/files.f constraints/$*.func.sdc tools/synth.tcl tools/tools.mk \
		$(RTL_FILES)

build/synth/%/synth.v: build/synth/%/inputs.sha
	@mkdir -p $(@D)
	$(call synthesize,$*,constraints/$*.func.sdc,build/synth/$*/files.f,$(@D),$(BLACK_BOXES_$*)) 2>&1 | tee $(@D)/synth.log
	@$(call synthesis_finished,$(@D)/synth.log)

build/synth/%/cells.txt: build/synth/%/synth.v scripts/count_cells.py
	$(PYTHON) scripts/count_cells.py $< --top $* --json $(@D)/cells.json > $@.tmp
	mv $@.tmp $@
	@cat $@

clean-synth:
	rm -rf $(addprefix build/synth/,$(LEVELS))

# EARLY CONSTRAINT CHECK
# The constraints of both modes against the synthesized netlist, before any layout.
early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%: build/synth/%/synth.v
	signoff run signoff/$*.toml --early $< --out build/synth/$*/early

# LAYOUT THROUGH PLACEMENT
# The layout takes the synthesized netlist and the functional constraints, with scan_en held
# low. Make is told that both are up to date, so that the stock flow does not synthesize again.
PNR_RESULTS = build/pnr/$*/results/asap7/$*/base

$(addprefix place-,$(LEVELS)): place-%: build/pnr/%/placed.def

build/pnr/%/inputs.sha: FORCE
	$(PYTHON) scripts/stamp.py $@ constraints/$*.func.sdc tools/tools.mk $(wildcard flow/$*/*) \
		$(wildcard flow/scripts/*)

build/pnr/%/placed.def: build/synth/%/synth.v build/pnr/%/inputs.sha
	rm -rf $(addprefix build/pnr/$*/,results logs reports objects placed.def placed.v)
	mkdir -p $(PNR_RESULTS)
	cp build/synth/$*/synth.v $(PNR_RESULTS)/1_2_yosys.v
	cp constraints/$*.func.sdc $(PNR_RESULTS)/1_2_yosys.sdc
	$(layout_flow) DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/pnr/$* \
		FLOW_ROOT=$(CURDIR) -o $(abspath $(PNR_RESULTS)/1_2_yosys.v) \
		-o $(abspath $(PNR_RESULTS)/1_2_yosys.sdc) place
	test -s build/pnr/$*/placed.def

# The tracker takes its height from the segment's placed die.
build/pnr/ce_tracker/placed.def: build/pnr/ce_segment/placed.def

$(addprefix check-,$(LEVELS)): check-%:
	$(PYTHON) scripts/check_floorplan.py $* | tee build/pnr/$*/checks.txt

$(addprefix picture-,$(LEVELS)): picture-%:
	$(PYTHON) scripts/layout_picture.py $*

# EQUIVALENCE
# The synthesized netlist against the RTL, and the last netlist of the placement flow, whose
# scan chains are compared with scan_en held low.
equiv: $(addprefix equiv-,$(LEVELS))

$(addprefix equiv-,$(LEVELS)): equiv-%: build/synth/%/synth.v
	$(call equivalence,$*,build/synth/$*/files.f,$<,build/synth/$*/stages,$(EQUIV_DIR)/$*/synth,,$(BLACK_BOXES_$*))

$(addprefix equiv-placed-,$(LEVELS)): equiv-placed-%: build/synth/%/inputs.sha
	$(call equivalence,$*,build/synth/$*/files.f,build/pnr/$*/placed.v,build/synth/$*/stages,$(EQUIV_DIR)/$*/placed,scan,$(BLACK_BOXES_$*))

# PROJECT SIMULATIONS
# The four-state check that no control output is unknown after a power-up reset, and the pilot
# loop latency, which the ports do not show.
reset-check:
	tools/reset_check.sh

pilot-loop:
	tools/pilot_loop_latency.sh

# CONTINUOUS INTEGRATION
# The function checks of every level, synthesis of every level, B0's patched sources (so that a
# change to rtl/ or tb/ that breaks a patch of eco/b0 fails here), the segment's flow through
# placement with its floorplan check and equivalence, and the early constraint check of every
# level: the segment on its placed database, the others on their netlists.
CI_DIR := build/ci
SIGNOFF_JOBS ?= 3

# The function checks run beside the flow, and the three levels' checks beside each other, each
# on its own cores: 4 for the flow and CI_LEVEL_JOBS for each level, within the machine's 15.
CI_LEVEL_JOBS ?= 4

ci:
	mkdir -p $(CI_DIR)
	$(MAKE) ci-function > $(CI_DIR)/function.log 2>&1 & function_pid=$$!; \
	$(MAKE) ci-flow; flow_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	cat $(CI_DIR)/function.log; \
	echo "ci: flow exit $$flow_status, function checks exit $$function_status"; \
	$(MAKE) ci-a1; a1_status=$$?; \
	echo "ci: A0 and B0 flow exit $$flow_status, function checks exit $$function_status; A1 and B1 exit $$a1_status"; \
	test $$flow_status -eq 0 && test $$function_status -eq 0 && test $$a1_status -eq 0

ci-flow: synth b0-sources synth-b0-aligned-ce_tracker place-ce_segment check-ce_segment equiv-placed-ce_segment ci-early

ci-function: reset-check pilot-loop
	mkdir -p $(CI_DIR)
	pids=""; \
	for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j $(CI_LEVEL_JOBS) \
			--out $(CI_DIR)/$$level > $(CI_DIR)/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do echo "== $$level"; cat $(CI_DIR)/$$level.log; done; \
	exit $$status

ci-early: build/pnr/ce_segment/placed.def build/synth/ce_tracker/synth.v build/synth/wismar_ce/synth.v
	signoff run signoff/ce_segment.toml --early build/pnr/ce_segment/placed.def -j $(SIGNOFF_JOBS) \
		--out $(CI_DIR)/early_ce_segment
	signoff run signoff/ce_tracker.toml --early build/synth/ce_tracker/synth.v -j $(SIGNOFF_JOBS) \
		--out $(CI_DIR)/early_ce_tracker
	signoff run signoff/wismar_ce.toml --early build/synth/wismar_ce/synth.v -j $(SIGNOFF_JOBS) \
		--out $(CI_DIR)/early_wismar_ce

# CLOCK TREE, ROUTING AND GDS
# The back half continues in the placement's work folder. The DEF is written from the routed
# database and the GDS streamed from it, both to where the sign-off configuration reads them.
.PHONY: $(addprefix route-,$(LEVELS)) $(addprefix gds-,$(LEVELS))

$(addprefix route-,$(LEVELS)): route-%: build/pnr/%/final.def

$(addprefix gds-,$(LEVELS)): gds-%: build/pnr/%/final.gds

# The base layout of every level: tree, routing and the stock final report.
build/pnr/%/routed.def: build/pnr/%/placed.def
	rm -f $(PNR_RESULTS)/4_* $(PNR_RESULTS)/5_* $(PNR_RESULTS)/6_* build/pnr/$*/final.gds
	$(route_flow) DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/pnr/$* \
		FLOW_ROOT=$(CURDIR) do-cts do-route do-finish
	cp $(PNR_RESULTS)/6_final.def $@

# ECO ON THE ROUTED LAYOUT
# A level with edits in flow/eco/LEVEL.tcl gets them on its routed base, in the flow variant
# eco (flow/eco/eco.tcl), and its final DEF, netlist and GDS come from that variant. The base
# stays as it was, so that a change to the edits reruns only this stage.
ECO_LEVELS := wismar_ce
ECO_VARIANT := eco

# $(call eco_measurements,LEVEL,VARIABLES,RESULTS): what the ECO stage measures on the base layout
# before its edits. OpenROAD extracts the base as sign-off does (flow/eco/extract.tcl), and the
# clock offsets of the level's registers against the whole design timed flat follow from that
# extraction (flow/eco/clock_offsets.tcl).
OPENROAD ?= $(shell command -v openroad)
eco_measurements = \
	$(MAKE) -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(OPENROAD) NUM_CORES=$(TOOL_THREADS) \
		DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/pnr/$(1) FLOW_ROOT=$(CURDIR) $(2) \
		RUN_SCRIPT=$(CURDIR)/flow/eco/extract.tcl RUN_LOG_NAME_STEM=6_0_extract run && \
	test -s $(3)/6_1_base_rcx.spef && \
	$(layout_flow) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/pnr/$(1) \
		FLOW_ROOT=$(CURDIR) $(2) RUN_SCRIPT=$(CURDIR)/flow/eco/clock_offsets.tcl RUN_LOG_NAME_STEM=6_0_offsets run && \
	test -s $(3)/6_1_clock_offsets.txt
final_variant = $(if $(filter $(1),$(ECO_LEVELS)),$(ECO_VARIANT),base)
FINAL_RESULTS = build/pnr/$*/results/asap7/$*/$(call final_variant,$*)
ECO_RESULTS = build/pnr/$*/results/asap7/$*/$(ECO_VARIANT)

$(addprefix build/pnr/,$(addsuffix /final.def,$(filter-out $(ECO_LEVELS),$(LEVELS)))): \
		build/pnr/%/final.def: build/pnr/%/routed.def
	cp $< $@

$(addprefix build/pnr/,$(addsuffix /final.def,$(ECO_LEVELS))): \
		build/pnr/%/final.def: build/pnr/%/routed.def flow/eco/eco.tcl flow/eco/%.tcl \
		flow/eco/extract.tcl flow/eco/clock_offsets.tcl
	rm -rf $(foreach folder,results logs reports objects,build/pnr/$*/$(folder)/asap7/$*/$(ECO_VARIANT))
	rm -f build/pnr/$*/final.gds
	mkdir -p $(ECO_RESULTS)
	cp $(PNR_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_base.odb
	cp $(PNR_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_base.sdc
	cp $(PNR_RESULTS)/6_final.spef $(ECO_RESULTS)/6_1_base.spef
	cp $(PNR_RESULTS)/6_final.def $(ECO_RESULTS)/6_1_base.def
	cp $(PNR_RESULTS)/6_final.v $(ECO_RESULTS)/6_1_base.v
	$(call eco_measurements,$*,FLOW_VARIANT=$(ECO_VARIANT),$(ECO_RESULTS))
	$(layout_flow) DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/pnr/$* \
		FLOW_ROOT=$(CURDIR) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_base.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_1_base.sdc $(ECO_RESULTS)/6_final.sdc
	$(layout_flow) DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/pnr/$* \
		FLOW_ROOT=$(CURDIR) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	cp $(ECO_RESULTS)/6_final.def $@

build/pnr/%/final.gds: build/pnr/%/final.def
	$(route_flow) DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/pnr/$* \
		FLOW_ROOT=$(CURDIR) FLOW_VARIANT=$(call final_variant,$*) do-gds
	cp $(FINAL_RESULTS)/6_final.gds $@

# PARTITION VIEWS
# The abstract and the timing views of each routed partition, which the top is laid out on and
# signed off with. Each corner's view is written in a session of its own, since with several
# corners loaded every view gets the slow corner's clock-to-output, which hides hold misses at
# the top. The source is the routed database with its extracted parasitics, and an SDC without
# set_driving_cell, which would count the clock port's driver into every arc.
VIEW_CORNERS := slow typ fast
.PHONY: $(addprefix views-,$(PARTITIONS))

$(addprefix views-,$(PARTITIONS)): views-%: build/pnr/%/views/done

build/pnr/%/views/done: build/pnr/%/final.def
	rm -rf $(@D)
	mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
		$(layout_flow) DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/pnr/$* \
			FLOW_ROOT=$(CURDIR) ABSTRACT_SOURCE=6_abstract CORNERS=$$corner do-generate_abstract || exit 1; \
		cp $(PNR_RESULTS)/$*_$$corner.lib $(@D)/ || exit 1; \
	done
	cp $(PNR_RESULTS)/$*.lef $(@D)/
	touch $@

# The top is placed on the routed partitions' views, and its GDS holds theirs.
build/pnr/wismar_ce/placed.def: $(foreach partition,$(PARTITIONS),build/pnr/$(partition)/views/done)
build/pnr/wismar_ce/final.gds: $(foreach partition,$(PARTITIONS),build/pnr/$(partition)/final.gds)

# HAND-OFF
# The hard macro that chip integration receives for one revision, in build/handoff/REVISION/:
# each level's GDS, netlist, abstract, Liberty, parasitics and constraints. A0 comes from each
# level's final layout, and B0 from the flow variant b0 of every level, whose GDS, netlist and
# views stand in build/pnr/LEVEL/b0. Each input can also be named on the command line
# (HANDOFF_ODB_wismar_ce=... and so on).
REVISION ?= A0
HANDOFF_DIR = build/handoff/$(REVISION)
ifeq ($(filter A0 B0,$(REVISION)),)
$(error REVISION is A0 or B0, not $(REVISION))
endif
handoff_folder := $(if $(filter B0,$(REVISION)),b0/)
handoff_variant = $(if $(handoff_folder),$(B0_VARIANT),$(call final_variant,$(1)))
handoff_results = build/pnr/$(1)/results/asap7/$(1)/$(call handoff_variant,$(1))

HANDOFF_ODB_ce_segment ?= $(call handoff_results,ce_segment)/6_final.odb
HANDOFF_DEF_ce_segment ?= $(call handoff_results,ce_segment)/6_final.def
HANDOFF_NETLIST_ce_segment ?= $(call handoff_results,ce_segment)/6_final.v
HANDOFF_GDS_ce_segment ?= $(call handoff_results,ce_segment)/6_final.gds
HANDOFF_VIEWS_ce_segment ?= build/pnr/ce_segment/$(handoff_folder)views

HANDOFF_ODB_ce_tracker ?= $(call handoff_results,ce_tracker)/6_final.odb
HANDOFF_DEF_ce_tracker ?= $(call handoff_results,ce_tracker)/6_final.def
HANDOFF_NETLIST_ce_tracker ?= $(call handoff_results,ce_tracker)/6_final.v
HANDOFF_GDS_ce_tracker ?= $(call handoff_results,ce_tracker)/6_final.gds
HANDOFF_VIEWS_ce_tracker ?= build/pnr/ce_tracker/$(handoff_folder)views

HANDOFF_ODB_wismar_ce ?= $(call handoff_results,wismar_ce)/6_final.odb
HANDOFF_DEF_wismar_ce ?= $(call handoff_results,wismar_ce)/6_final.def
HANDOFF_NETLIST_wismar_ce ?= $(call handoff_results,wismar_ce)/6_final.v
HANDOFF_GDS_wismar_ce ?= $(call handoff_results,wismar_ce)/6_final.gds

handoff_inputs = $(HANDOFF_ODB_$(1)) $(HANDOFF_DEF_$(1)) $(HANDOFF_NETLIST_$(1)) $(HANDOFF_GDS_$(1))

.PHONY: handoff $(addprefix handoff-,$(LEVELS))

# The revision's layouts and views are built first where they are missing.
$(addprefix handoff-,$(PARTITIONS)): handoff-%: build/pnr/%/$(handoff_folder)final.gds \
		build/pnr/%/$(handoff_folder)views/done
	TOOL_THREADS=$(TOOL_THREADS) LAYOUT_TOOL=$(LAYOUT_TOOL) tools/handoff.sh --out $(HANDOFF_DIR) \
		--views $(HANDOFF_VIEWS_$*) $* $(call handoff_inputs,$*)

# The top's timing views are read with the partitions' hand-off views.
handoff-wismar_ce: build/pnr/wismar_ce/$(handoff_folder)final.gds $(addprefix handoff-,$(PARTITIONS))
	TOOL_THREADS=$(TOOL_THREADS) LAYOUT_TOOL=$(LAYOUT_TOOL) tools/handoff.sh --out $(HANDOFF_DIR) \
		$(addprefix --partition ,$(PARTITIONS)) wismar_ce $(call handoff_inputs,wismar_ce)

handoff: handoff-wismar_ce
	$(PYTHON) scripts/check_gds_blocks.py $(HANDOFF_DIR)/wismar_ce/wismar_ce.gds --top wismar_ce \
		--block ce_segment=4 --block ce_tracker=1
	$(PYTHON) scripts/check_views.py $(HANDOFF_DIR) $(LEVELS)
	TOOL_THREADS=$(TOOL_THREADS) tools/handoff_sdc_check.sh $(HANDOFF_DIR) $(LEVELS)
	$(PYTHON) scripts/pin_map.py $(HANDOFF_DEF_wismar_ce) --csv $(HANDOFF_DIR)/wismar_ce/wismar_ce_pins.csv
	cd $(HANDOFF_DIR) && find $(LEVELS) -type f -not -path "*/logs/*" | sort | xargs stat -c "%s %n" > files.txt
	cat $(HANDOFF_DIR)/files.txt

# PROJECT CHECKS ON THE LAYOUT
# What the sign-off command does not judge: scan shift through every chain of the final
# netlists, flat timing across the levels, the clock trees' insertion delay and skew, each
# level's share of the IR drop, and the SLVT share, utilization and channels of the final layout.
.PHONY: $(addprefix scan-shift-,$(LEVELS)) $(addprefix clock-report-,$(LEVELS)) \
	$(addprefix layout-checks-,$(LEVELS)) flat-timing ir-share feed-points signoff signoff-levels \
	signoff-scripts

build/pnr/%/final.v: build/pnr/%/final.def
	cp $(FINAL_RESULTS)/6_final.v $@

SCAN_DIR := build/scan

$(addprefix scan-shift-,$(PARTITIONS)): scan-shift-%: build/pnr/%/final.v
	mkdir -p $(SCAN_DIR)/$*
	$(PYTHON) scripts/scan_chains.py $< -o $(SCAN_DIR)/$*/chains.txt
	tools/scan_shift.sh $* $< $(SCAN_DIR)/$*/chains.txt $(SCAN_DIR)/$*

scan-shift-wismar_ce: build/pnr/wismar_ce/final.v $(addprefix scan-shift-,$(PARTITIONS))
	mkdir -p $(SCAN_DIR)/wismar_ce
	$(PYTHON) scripts/scan_chains.py $< -o $(SCAN_DIR)/wismar_ce/chains.txt \
		$(foreach partition,$(PARTITIONS),--block $(partition)=$(SCAN_DIR)/$(partition)/chains.txt)
	tools/scan_shift.sh wismar_ce $< $(SCAN_DIR)/wismar_ce/chains.txt $(SCAN_DIR)/wismar_ce \
		$(foreach partition,$(PARTITIONS),build/pnr/$(partition)/final.v)

# The timing scripts read each level's final netlist and parasitics from its sign-off run.
SIGNOFF_DIR := build/signoff

flat-timing:
	TOOL_THREADS=$(TOOL_THREADS) tools/flat_timing.sh --out build/flat_timing \
		$(SIGNOFF_DIR)/wismar_ce $(SIGNOFF_DIR)/ce_segment $(SIGNOFF_DIR)/ce_tracker

$(addprefix clock-report-,$(PARTITIONS)): clock-report-%:
	TOOL_THREADS=$(TOOL_THREADS) LAYOUT_TOOL=$(LAYOUT_TOOL) tools/clock_tree_report.sh \
		--out build/clock_tree/$* $(SIGNOFF_DIR)/$*

clock-report-wismar_ce: $(addprefix clock-report-,$(PARTITIONS))
	TOOL_THREADS=$(TOOL_THREADS) LAYOUT_TOOL=$(LAYOUT_TOOL) tools/clock_tree_report.sh \
		--out build/clock_tree/wismar_ce \
		$(foreach partition,$(PARTITIONS),--partition build/clock_tree/$(partition)) $(SIGNOFF_DIR)/wismar_ce

# Each level's IR drop is fed only where the level above connects to it. The points are read
# from the routed layouts into signoff/LEVEL.feeds.toml, which the configurations include and
# which stay committed, so that a configuration reads without a build.
feed-points: build/pnr/wismar_ce/final.def $(foreach partition,$(PARTITIONS),build/pnr/$(partition)/views/done)
	$(PYTHON) scripts/feed_points.py --layouts build/pnr --out signoff

ir-share:
	$(PYTHON) scripts/ir_share.py $(SIGNOFF_DIR)/wismar_ce/report.json \
		$(SIGNOFF_DIR)/ce_segment/report.json $(SIGNOFF_DIR)/ce_tracker/report.json

# A level laid out as an ECO on another build's layout (ECO_FROM) is held to its own synthesis
# with the other build's operators, the netlist that sign-off compares it with.
layout_netlist = $(if $(filter $(1),$(ECO_FROM_LEVELS)),--netlist $(ECO_ALIGNED_DIR)/$(1)/synth.v)

$(addprefix layout-checks-,$(LEVELS)): layout-checks-%: build/pnr/%/final.v
	$(PYTHON) scripts/check_slvt.py $< --top $*
	$(PYTHON) scripts/check_floorplan.py $* $(call layout_netlist,$*)

# FULL SIGN-OFF
# Every level of both revisions from its sources to GDS, the sign-off command on each, the
# project's checks, and then each level's release run. It runs outside CI. A0 comes first, and
# B0's ECOs then start from A0's routed layouts. Within a revision the partitions are built first.
# Their sign-off runs then go side by side while the top is laid out. The top's run starts once
# both have ended, because its power, IR drop and levels checks read the partitions' own runs (in
# R13, started beside them, it found neither). Each run's wall time and largest process go to
# build/signoff/NAME.time, and the peak of the resident memory of the run's whole process tree,
# sampled every 2 s, to build/signoff/NAME.memory (scripts/peak_memory.py). A failing step does
# not stop the others, and the target fails at the end if any step failed.
#
# Only one revision is built at a time. The partitions' runs (9 and 4 jobs) and the top's layout
# (2 threads) share the machine's 15 cores, and the top's run then takes 14. The .time files give
# the largest single process of a run (R17: segment 10.0 GB, tracker 3.8 GB, top 12.8 GB), not
# what the run holds at once: in R17 a release run of the B0 segment held 15.3 GB in all with 6
# jobs, A0's top 11.2 GB with 8, and the B0 tracker's 4.2 GB with 3.
#
# RELEASE RUNS
# With RELEASE = 1 (as `make signoff-release-1.0` sets it), each level's `signoff run --release` follows its
# own sign-off run and compares its figures with runs/signoff.csv, which that run has just
# written. The release runs go into build/signoff/release/NAME, so that the levels checks of the
# tops still read the partitions' sign-off runs. They use the cores that the tops' runs leave:
# the partitions' release runs beside their revision's top run, A0's top beside B0's build and
# partition runs, and B0's top beside B0's scripts. At most two runs of a segment or a top go at
# once. In R17 B0's top run started while A0's top release run was still going, beside the B0
# partitions' release runs and an equivalence job outside the schedule, and the kernel ended it
# for want of memory: B0's top run now waits for A0's top release run (TOP_RUN_WAITS_FOR).
SIGNOFF_JOBS_ce_segment ?= 9
SIGNOFF_JOBS_ce_tracker ?= 4
SIGNOFF_JOBS_wismar_ce ?= 14
SIGNOFF_LAYOUT_THREADS ?= 2
measure = $(PYTHON) scripts/peak_memory.py $(SIGNOFF_DIR)/$(1).memory -- \
	/usr/bin/time -v -o $(SIGNOFF_DIR)/$(1).time

RELEASE ?= 0
RELEASE_DIR := $(SIGNOFF_DIR)/release
RELEASE_JOBS_ce_segment ?= 6
RELEASE_JOBS_ce_tracker ?= 3
RELEASE_JOBS_wismar_ce ?= 8
release_start = if [ "$(RELEASE)" = 1 ]; then mkdir -p $(RELEASE_DIR); \
	$(MAKE) release-$(1) > $(RELEASE_DIR)/$(1).log 2>&1 & release_pids="$$release_pids $$!"; fi
release_wait = for pid in $$release_pids; do wait $$pid || status=1; done
.PHONY: signoff signoff-release-1.0 signoff-a0
# The block's revisions are A1 and B1 (section A1 AND B1). Release 1.0's A0 and B0 are rebuilt
# and signed off as that release recorded them by make signoff-release-1.0.
signoff: signoff-a1b1

signoff-release-1.0: RELEASE := 1
signoff-release-1.0:
	status=0; release_pids=""; \
	$(MAKE) signoff-a0 RELEASE=1 || status=1; \
	$(call release_start,wismar_ce); \
	$(MAKE) signoff-b0 RELEASE=1 TOP_RUN_WAITS_FOR="$$release_pids" || status=1; \
	$(release_wait); \
	echo "== release runs"; \
	for name in $(LEVELS) $(addsuffix -b0,$(LEVELS)); do \
		echo "$$name: $$(grep -h "^SIGNOFF" $(RELEASE_DIR)/$$name.log 2>/dev/null || echo 'no verdict in the release run')"; \
	done; \
	exit $$status

# One level's release run, on the layout that its sign-off run judged.
.PHONY: $(addprefix release-,$(LEVELS) $(addsuffix -b0,$(LEVELS)))
$(addprefix release-,$(LEVELS) $(addsuffix -b0,$(LEVELS))): release-%:
	mkdir -p $(RELEASE_DIR)
	$(call measure,release-$*) signoff run signoff/$*.toml --release \
		-j $(RELEASE_JOBS_$(firstword $(subst -, ,$*))) --out $(RELEASE_DIR)/$*

signoff-a0:
	command -v /usr/bin/time >/dev/null || { echo "signoff: /usr/bin/time is missing"; exit 1; }
	mkdir -p $(SIGNOFF_DIR)
	$(MAKE) gds-ce_segment gds-ce_tracker views-ce_segment views-ce_tracker
	status=0; \
	$(MAKE) signoff-ce_segment > $(SIGNOFF_DIR)/ce_segment.log 2>&1 & segment_pid=$$!; \
	$(MAKE) signoff-ce_tracker > $(SIGNOFF_DIR)/ce_tracker.log 2>&1 & tracker_pid=$$!; \
	$(MAKE) gds-wismar_ce TOOL_THREADS=$(SIGNOFF_LAYOUT_THREADS) && $(MAKE) feed-points-check; top_status=$$?; \
	wait $$segment_pid || status=1; \
	wait $$tracker_pid || status=1; \
	release_pids=""; \
	$(call release_start,ce_segment); \
	$(call release_start,ce_tracker); \
	if [ $$top_status -eq 0 ]; then \
		$(MAKE) signoff-wismar_ce > $(SIGNOFF_DIR)/wismar_ce.log 2>&1 || status=1; \
	else \
		status=1; \
	fi; \
	for level in $(LEVELS); do echo "== $$level"; tail -n 30 $(SIGNOFF_DIR)/$$level.log; done; \
	$(MAKE) -k signoff-scripts || status=1; \
	$(release_wait); \
	exit $$status

# The partitions' runs start before the top is built, on the committed feed points. Once the top
# is built, the points are read again from the layouts and must equal the committed ones.
.PHONY: feed-points-check
feed-points-check:
	mkdir -p $(SIGNOFF_DIR)/feeds
	$(PYTHON) scripts/feed_points.py --layouts build/pnr --out $(SIGNOFF_DIR)/feeds
	for level in $(LEVELS); do \
		cmp signoff/$$level.feeds.toml $(SIGNOFF_DIR)/feeds/$$level.feeds.toml || \
			{ echo "feed points of $$level differ from the layouts: run make feed-points"; exit 1; }; \
	done

# One level's whole sign-off, on the layout that is built.
.PHONY: $(addprefix signoff-,$(LEVELS))
$(addprefix signoff-,$(LEVELS)): signoff-%:
	mkdir -p $(SIGNOFF_DIR)
	$(call measure,$*) signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) --record --out $(SIGNOFF_DIR)/$*

signoff-levels: $(addprefix signoff-,$(LEVELS))

signoff-scripts: reset-check pilot-loop $(addprefix layout-checks-,$(LEVELS)) \
	$(addprefix scan-shift-,$(LEVELS)) clock-report-wismar_ce flat-timing ir-share \
	$(addprefix equiv-eco-,$(ECO_FROM_LEVELS))

# B0 SOURCES
# B0's RTL and testbench are copies of rtl/ and tb/ with the patches of eco/b0 applied, the RTL
# patches first and each folder's in name order. A patch that does not apply exactly stops the
# build and removes the copies, so that no half-patched source is left to run. The stage reruns
# when rtl/, tb/ or eco/b0 change.
B0_DIR := build/b0
B0_PATCHES = $(sort $(wildcard eco/b0/rtl/*.patch)) $(sort $(wildcard eco/b0/tb/*.patch))

.PHONY: b0-sources
b0-sources: $(B0_DIR)/sources.done

$(B0_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/stamp.py $@ $(shell find rtl tb eco/b0 -type f)

$(B0_DIR)/sources.done: $(B0_DIR)/inputs.sha
	rm -rf $@ $(B0_DIR)/rtl $(B0_DIR)/tb
	cp -r rtl tb $(B0_DIR)/
	for patch in $(B0_PATCHES); do \
		echo "b0: applying $$patch"; \
		patch -p1 -d $(B0_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || \
			{ rm -rf $(B0_DIR)/rtl $(B0_DIR)/tb; exit 1; }; \
	done
	touch $@

# B0 LAYOUT ECO
# B0 is synthesized from its own sources into build/synth_b0, the same way as A0. The patch of a
# partition holds the cones of the registers whose logic differs from A0's netlist, and the flow
# variant b0 applies it to A0's routed database (flow/eco/eco.tcl, whose edit flow/eco/LEVEL.tcl
# runs flow/eco/apply_patch.tcl). A0's databases, targets and netlists stay as they are. A patch
# over the specification's limit of cells a partition stops the build.
B0_SYNTH_DIR := build/synth_b0
B0_ALIGNED_DIR := build/synth_b0_aligned
B0_VARIANT := b0
B0_CELL_LIMIT := 400
B0_RESULTS = build/pnr/$*/results/asap7/$*/$(B0_VARIANT)

.PHONY: $(addprefix synth-b0-,$(PARTITIONS)) $(addprefix eco-b0-,$(PARTITIONS)) \
	$(addprefix equiv-b0-,$(PARTITIONS)) $(addprefix scan-shift-b0-,$(PARTITIONS)) \
	$(addprefix compare-b0-,$(PARTITIONS)) $(addprefix synth-b0-aligned-,$(PARTITIONS))

$(addprefix synth-b0-,$(PARTITIONS)): synth-b0-%: $(B0_SYNTH_DIR)/%/synth.v

$(B0_SYNTH_DIR)/%/inputs.sha: $(B0_DIR)/sources.done FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/design_files.py designs/$*-b0.json > $(@D)/files.next
	cmp -s $(@D)/files.next $(@D)/files.f || cp $(@D)/files.next $(@D)/files.f
	$(PYTHON) scripts/stamp.py $@ $(@D)/files.f constraints/$*.func.sdc tools/synth.tcl tools/tools.mk \
		$$(cat $(@D)/files.f)

$(B0_SYNTH_DIR)/%/synth.v: $(B0_SYNTH_DIR)/%/inputs.sha
	$(call synthesize,$*,constraints/$*.func.sdc,$(@D)/files.f,$(@D)) 2>&1 | tee $(@D)/synth.log
	@$(call synthesis_finished,$(@D)/synth.log)

# B0'S ALIGNED SYNTHESIS, THE REFERENCE OF SIGN-OFF'S EQUIVALENCE CHECK
# The ECOs keep A0's cells for all that B0 leaves unchanged, and B0's synthesis above builds the
# same sums and products with other cells, so that sign-off's equivalence check could not pair
# 191 registers of the segment and 2 of the tracker with it. A second synthesis of B0's sources
# builds every operator that the text still has as A0's synthesis built it, from the file of
# choices of A0's run (tools/synth_like.tcl), and sign-off's B0 configurations compare the final
# netlist with it. Both are syntheses of the same sources; the patch keeps its cones from the
# first, since the aligned synthesis's cones, brought into the segment's layout in a trial, missed
# setup at sign-off by 12.3 ps, where the first's meet it. The file of choices comes from A0's
# synthesis run again through that script, whose netlist must equal A0's byte for byte: the
# choices are then those of the netlist that A0's layout was built from.
$(addprefix synth-b0-aligned-,$(PARTITIONS)): synth-b0-aligned-%: $(B0_ALIGNED_DIR)/%/synth.v

$(B0_ALIGNED_DIR)/%/a0/inputs.sha: build/synth/%/synth.v FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/stamp.py $@ build/synth/$*/synth.v build/synth/$*/files.f constraints/$*.func.sdc \
		tools/synth.tcl tools/synth_like.tcl tools/tools.mk tools/b0.mk

$(B0_ALIGNED_DIR)/%/a0/choices.txt: $(B0_ALIGNED_DIR)/%/a0/inputs.sha
	rm -rf $(@D)/run
	mkdir -p $(@D)/run
	$(call synthesize_like,$*,constraints/$*.func.sdc,build/synth/$*/files.f,$(@D)/run) > $(@D)/synth.log 2>&1
	@$(call synthesis_finished,$(@D)/synth.log)
	cmp build/synth/$*/synth.v $(@D)/run/synth.v || \
		{ echo "b0: A0's synthesis run again differs from A0's netlist, so its choices can't guide B0's"; exit 1; }
	test -s $(@D)/run/choices.txt
	cp $(@D)/run/choices.txt $@

$(B0_ALIGNED_DIR)/%/inputs.sha: $(B0_SYNTH_DIR)/%/inputs.sha $(B0_ALIGNED_DIR)/%/a0/choices.txt FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/stamp.py $@ $(B0_SYNTH_DIR)/$*/inputs.sha $(@D)/a0/choices.txt tools/synth_like.tcl tools/b0.mk

$(B0_ALIGNED_DIR)/%/synth.v: $(B0_ALIGNED_DIR)/%/inputs.sha
	$(call synthesize_like,$*,constraints/$*.func.sdc,$(B0_SYNTH_DIR)/$*/files.f,$(@D),$(@D)/a0/choices.txt) 2>&1 \
		| tee $(@D)/synth.log
	@$(call synthesis_finished,$(@D)/synth.log)

# The patch compares the two synthesized netlists and finds the nets that it can reuse in the
# routed layout's own netlist, whose repair buffers and sizes differ from synthesis.
B0_PATCHES_OUT := $(addprefix build/pnr/,$(addsuffix /b0/eco.patch,$(PARTITIONS)))
B0_LAYOUTS := $(addprefix build/pnr/,$(addsuffix /b0/final.def,$(PARTITIONS)))

$(filter-out $(ECO_FROM_B0_PATCHES),$(B0_PATCHES_OUT)): build/pnr/%/b0/eco.patch: build/synth/%/synth.v $(B0_SYNTH_DIR)/%/synth.v \
		build/pnr/%/routed.def scripts/eco_patch.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_patch.py build/synth/$*/synth.v $(B0_SYNTH_DIR)/$*/synth.v \
		$(PNR_RESULTS)/6_final.v --liberty $(LIBERTY_FILES) --limit $(B0_CELL_LIMIT) $(B0_PATCH_OPTIONS_$*) \
		-o $@.tmp | tee $(@D)/patch.log
	mv $@.tmp $@

# The stage runs on a copy of the base's filled database, as the A0 ECO of the top does, with
# the partition's edit (flow/eco/LEVEL.tcl) applying the patch.
$(filter-out $(ECO_FROM_B0_LAYOUTS),$(B0_LAYOUTS)): build/pnr/%/b0/final.def: build/pnr/%/routed.def build/pnr/%/b0/eco.patch \
		flow/eco/eco.tcl flow/eco/apply_patch.tcl flow/eco/%.tcl
	rm -rf $(foreach folder,results logs reports objects,build/pnr/$*/$(folder)/asap7/$*/$(B0_VARIANT))
	rm -f $(@D)/final.gds $(@D)/final.v
	mkdir -p $(B0_RESULTS)
	cp $(PNR_RESULTS)/6_1_fill.odb $(B0_RESULTS)/6_1_base.odb
	cp $(PNR_RESULTS)/6_1_fill.sdc $(B0_RESULTS)/6_1_base.sdc
	cp $(PNR_RESULTS)/6_final.spef $(B0_RESULTS)/6_1_base.spef
	$(B0_ECO_SETTINGS) $(B0_ECO_SETTINGS_$*) ECO_PATCH=$(CURDIR)/$(@D)/eco.patch ECO_CELL_LIMIT=$(B0_CELL_LIMIT) $(layout_flow) \
		DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/pnr/$* FLOW_ROOT=$(CURDIR) \
		FLOW_VARIANT=$(B0_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(B0_RESULTS)/6_1_fill.odb
	cp $(B0_RESULTS)/6_1_base.sdc $(B0_RESULTS)/6_1_fill.sdc
	cp $(B0_RESULTS)/6_1_base.sdc $(B0_RESULTS)/6_final.sdc
	$(layout_flow) DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/pnr/$* \
		FLOW_ROOT=$(CURDIR) FLOW_VARIANT=$(B0_VARIANT) do-6_report
	cp $(B0_RESULTS)/6_final.def $@

$(addsuffix final.gds,$(dir $(B0_LAYOUTS))): build/pnr/%/b0/final.gds: build/pnr/%/b0/final.def
	$(route_flow) DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/pnr/$* \
		FLOW_ROOT=$(CURDIR) FLOW_VARIANT=$(B0_VARIANT) do-gds
	cp $(B0_RESULTS)/6_final.gds $@

$(addsuffix final.v,$(dir $(B0_LAYOUTS))): build/pnr/%/b0/final.v: build/pnr/%/b0/final.def
	cp $(B0_RESULTS)/6_final.v $@

$(addprefix eco-b0-,$(PARTITIONS)): eco-b0-%: build/pnr/%/b0/final.def build/pnr/%/b0/final.gds \
	build/pnr/%/b0/final.v

# EQUIVALENCE AND SCAN OF B0
# Each partition's final B0 netlist is proved equal to B0's RTL in two steps, both of which must
# pass: the aligned synthesis against B0's RTL, guided by its stages, and then the final netlist
# against the aligned synthesis, with scan_en held low and the scan outputs taken off both, as for
# equiv-placed. In one step, the final netlist against the RTL, the equivalence checker gave no
# answer on the B0 segment within an hour (R17, and B0-6 with the aligned synthesis's stages).
# Then the shift through every chain of the partitions and of the top with B0's partitions.
$(addprefix equiv-b0-,$(PARTITIONS)): equiv-b0-%: build/pnr/%/b0/final.v $(B0_ALIGNED_DIR)/%/synth.v
	$(call equivalence,$*,$(B0_SYNTH_DIR)/$*/files.f,$(B0_ALIGNED_DIR)/$*/synth.v,$(B0_ALIGNED_DIR)/$*/stages,$(EQUIV_DIR)/$*/b0_synth)
	mkdir -p $(EQUIV_DIR)/$*
	echo $(B0_ALIGNED_DIR)/$*/synth.v > $(EQUIV_DIR)/$*/b0_aligned.f
	$(call equivalence,$*,$(EQUIV_DIR)/$*/b0_aligned.f,$<,-,$(EQUIV_DIR)/$*/b0,scan)

# The final netlist against B0's synthesis, register by register, on 65,536 random patterns with
# sparse ones among them: a simulation, not a proof, beside sign-off's equivalence check, which
# compares the final netlist with the aligned synthesis. It stood in for that check while the check
# compared with this synthesis and left registers undecided.
$(addprefix compare-b0-,$(PARTITIONS)): compare-b0-%: build/pnr/%/b0/final.v $(B0_SYNTH_DIR)/%/synth.v
	$(PYTHON) scripts/netlist_compare.py $(B0_SYNTH_DIR)/$*/synth.v $< --liberty $(LIBERTY_FILES) \
		--skip-port scan_out

$(addprefix scan-shift-b0-,$(PARTITIONS)): scan-shift-b0-%: build/pnr/%/b0/final.v
	mkdir -p $(SCAN_DIR)/b0/$*
	$(PYTHON) scripts/scan_chains.py $< -o $(SCAN_DIR)/b0/$*/chains.txt
	tools/scan_shift.sh $* $< $(SCAN_DIR)/b0/$*/chains.txt $(SCAN_DIR)/b0/$*

.PHONY: scan-shift-b0-wismar_ce
scan-shift-b0-wismar_ce: build/pnr/wismar_ce/b0/final.v $(addprefix scan-shift-b0-,$(PARTITIONS))
	mkdir -p $(SCAN_DIR)/b0/wismar_ce
	$(PYTHON) scripts/scan_chains.py $< -o $(SCAN_DIR)/b0/wismar_ce/chains.txt \
		$(foreach partition,$(PARTITIONS),--block $(partition)=$(SCAN_DIR)/b0/$(partition)/chains.txt)
	tools/scan_shift.sh wismar_ce $< $(SCAN_DIR)/b0/wismar_ce/chains.txt $(SCAN_DIR)/b0/wismar_ce \
		$(foreach partition,$(PARTITIONS),build/pnr/$(partition)/b0/final.v)

# B0 SIGN-OFF
# The [frozen] table of a partition's B0 configuration lists the new flops and the removed cells
# of its patch. make frozen-lists writes it into signoff/, where it stays committed so that the
# configuration reads without a build, and frozen-lists-check holds the committed table to the
# one that the build gives.
FROZEN_OUT ?= signoff
FROZEN_START_PREFIX ?=
FROZEN_OPTIONS ?=
.PHONY: frozen-lists frozen-lists-check $(addprefix frozen-list-,$(PARTITIONS)) \
	$(addprefix signoff-,$(addsuffix -b0,$(PARTITIONS)))

# A level laid out on the other build's layouts (ECO_FROM) starts from that build's B0 layout.
frozen_start = $(if $(filter $(1),$(ECO_FROM_LEVELS)),build/pnr/$(1)/b0/final.def --base B0,$(FROZEN_START_PREFIX)build/pnr/$(1)/final.def)

$(addprefix frozen-list-,$(PARTITIONS)): frozen-list-%: build/pnr/%/b0/final.def
	mkdir -p $(FROZEN_OUT)
	$(PYTHON) scripts/frozen_except.py $* --patch build/pnr/$*/b0/eco.patch \
		--report build/pnr/$*/reports/asap7/$*/$(B0_VARIANT)/6_0_patch.txt \
		$(FROZEN_OPTIONS) --start $(call frozen_start,$*) -o $(FROZEN_OUT)/$*-b0.frozen.toml

# The [frozen] table of a level laid out as an ECO on the other build's routed layout.
.PHONY: $(addprefix frozen-list-eco-,$(ECO_FROM_LEVELS))
$(addprefix frozen-list-eco-,$(ECO_FROM_LEVELS)): frozen-list-eco-%: build/pnr/%/routed.def
	mkdir -p $(FROZEN_OUT)
	$(PYTHON) scripts/frozen_except.py $* --patch build/pnr/$*/eco.patch \
		--report build/pnr/$*/reports/asap7/$*/base/6_0_patch.txt \
		$(FROZEN_OPTIONS) --start build/pnr/$*/final.def -o $(FROZEN_OUT)/$*-eco.frozen.toml

frozen-lists: $(addprefix frozen-list-,$(PARTITIONS))

frozen-lists-check:
	$(MAKE) FROZEN_OUT=$(SIGNOFF_DIR)/frozen frozen-lists
	for partition in $(PARTITIONS); do \
		cmp signoff/$$partition-b0.frozen.toml $(SIGNOFF_DIR)/frozen/$$partition-b0.frozen.toml || \
			{ echo "the frozen table of $$partition-b0 differs from the build: run make frozen-lists"; exit 1; }; \
	done

# One partition's whole B0 sign-off, on the B0 layout that is built.
$(addprefix signoff-,$(addsuffix -b0,$(PARTITIONS))): signoff-%-b0: build/pnr/%/b0/final.gds \
		$(B0_ALIGNED_DIR)/%/synth.v
	mkdir -p $(SIGNOFF_DIR)
	$(call measure,$*-b0) signoff run signoff/$*-b0.toml -j $(SIGNOFF_JOBS_$*) --record \
		--out $(SIGNOFF_DIR)/$*-b0

# B0 TOP
# The top's RTL is A0's, and so is its layout. Its B0 variant starts from A0's final database,
# reads B0's partition views and GDS, and runs the top's ECO stage again, which adds hold cells
# only where B0's views need them. The partitions' B0 views are written as A0's are, one corner
# a session.
B0_TOP_RESULTS := build/pnr/wismar_ce/results/asap7/wismar_ce/$(B0_VARIANT)
A0_TOP_RESULTS := build/pnr/wismar_ce/results/asap7/wismar_ce/$(ECO_VARIANT)
B0_VIEWS := $(addprefix build/pnr/,$(addsuffix /b0/views/done,$(PARTITIONS)))
b0_top_args = DESIGN_CONFIG=$(CURDIR)/flow/wismar_ce/config.mk WORK_HOME=$(CURDIR)/build/pnr/wismar_ce \
	FLOW_ROOT=$(CURDIR) FLOW_VARIANT=$(B0_VARIANT) PARTITION_REVISION=$(B0_VARIANT)/

.PHONY: eco-b0-wismar_ce
# B0's views are written on the extraction that sign-off makes (flow/eco/extract.tcl) in place of
# the router's. On the B0 segment the router's read the worst path 8.7 ps later than sign-off
# (-8.3 against +0.4 ps at SS), and the view would have asked the top for a longer period than
# the segment needs.
$(B0_VIEWS): build/pnr/%/b0/views/done: build/pnr/%/b0/final.def flow/eco/extract.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	$(MAKE) -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(OPENROAD) NUM_CORES=$(TOOL_THREADS) \
		DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/pnr/$* FLOW_ROOT=$(CURDIR) \
		FLOW_VARIANT=$(B0_VARIANT) EXTRACT_DEF=$(CURDIR)/$(B0_RESULTS)/6_final.def \
		EXTRACT_SPEF=$(CURDIR)/$(B0_RESULTS)/6_abstract.spef RUN_SCRIPT=$(CURDIR)/flow/eco/extract.tcl \
		RUN_LOG_NAME_STEM=6_2_extract run
	for corner in $(VIEW_CORNERS); do \
		$(layout_flow) DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/pnr/$* \
			FLOW_ROOT=$(CURDIR) FLOW_VARIANT=$(B0_VARIANT) ABSTRACT_SOURCE=6_abstract CORNERS=$$corner \
			do-generate_abstract || exit 1; \
		cp $(B0_RESULTS)/$*_$$corner.lib $(@D)/ || exit 1; \
	done
	cp $(B0_RESULTS)/$*.lef $(@D)/
	touch $@

build/pnr/wismar_ce/b0/final.def: build/pnr/wismar_ce/final.def $(B0_VIEWS) flow/eco/eco.tcl \
		flow/eco/wismar_ce.tcl flow/eco/extract.tcl flow/eco/clock_offsets.tcl
	rm -rf $(foreach folder,results logs reports objects,build/pnr/wismar_ce/$(folder)/asap7/wismar_ce/$(B0_VARIANT))
	rm -f $(@D)/final.gds $(@D)/final.v
	mkdir -p $(B0_TOP_RESULTS) $(@D)
	cp $(A0_TOP_RESULTS)/6_1_fill.odb $(B0_TOP_RESULTS)/6_1_base.odb
	cp $(A0_TOP_RESULTS)/6_1_fill.sdc $(B0_TOP_RESULTS)/6_1_base.sdc
	cp $(A0_TOP_RESULTS)/6_final.spef $(B0_TOP_RESULTS)/6_1_base.spef
	cp $(A0_TOP_RESULTS)/6_final.def $(B0_TOP_RESULTS)/6_1_base.def
	cp $(A0_TOP_RESULTS)/6_final.v $(B0_TOP_RESULTS)/6_1_base.v
	$(call eco_measurements,wismar_ce,FLOW_VARIANT=$(B0_VARIANT) PARTITION_REVISION=$(B0_VARIANT)/,$(B0_TOP_RESULTS))
	$(layout_flow) $(b0_top_args) RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(B0_TOP_RESULTS)/6_1_fill.odb
	cp $(B0_TOP_RESULTS)/6_1_base.sdc $(B0_TOP_RESULTS)/6_1_fill.sdc
	cp $(B0_TOP_RESULTS)/6_1_base.sdc $(B0_TOP_RESULTS)/6_final.sdc
	$(layout_flow) $(b0_top_args) do-6_report
	cp $(B0_TOP_RESULTS)/6_final.def $@

build/pnr/wismar_ce/b0/final.gds: build/pnr/wismar_ce/b0/final.def \
		$(foreach partition,$(PARTITIONS),build/pnr/$(partition)/b0/final.gds)
	$(route_flow) $(b0_top_args) do-gds
	cp $(B0_TOP_RESULTS)/6_final.gds $@

build/pnr/wismar_ce/b0/final.v: build/pnr/wismar_ce/b0/final.def
	cp $(B0_TOP_RESULTS)/6_final.v $@

eco-b0-wismar_ce: build/pnr/wismar_ce/b0/final.def build/pnr/wismar_ce/b0/final.gds \
	build/pnr/wismar_ce/b0/final.v

# The top's B0 run reads the partitions' B0 runs, and A0's final netlist as its frozen start.
.PHONY: signoff-wismar_ce-b0
signoff-wismar_ce-b0: build/pnr/wismar_ce/b0/final.gds build/pnr/wismar_ce/final.v
	mkdir -p $(SIGNOFF_DIR)
	$(call measure,wismar_ce-b0) signoff run signoff/wismar_ce-b0.toml -j $(SIGNOFF_JOBS_wismar_ce) \
		--record --out $(SIGNOFF_DIR)/wismar_ce-b0

# B0 SCRIPTS AND FULL B0 SIGN-OFF
# The project's checks on B0's layouts, read from the B0 sign-off runs, and B0's sign-off in the
# same schedule and with the same jobs as A0's: the partitions' runs side by side while the
# top's B0 variant is built, then the top's run, then the scripts. It starts from A0's built
# layouts.
.PHONY: signoff-b0 signoff-b0-scripts flat-timing-b0 ir-share-b0 $(addprefix layout-checks-b0-,$(LEVELS))

flat-timing-b0:
	TOOL_THREADS=$(TOOL_THREADS) tools/flat_timing.sh --out build/flat_timing_b0 \
		$(SIGNOFF_DIR)/wismar_ce-b0 $(SIGNOFF_DIR)/ce_segment-b0 $(SIGNOFF_DIR)/ce_tracker-b0

ir-share-b0:
	$(PYTHON) scripts/ir_share.py $(SIGNOFF_DIR)/wismar_ce-b0/report.json \
		$(SIGNOFF_DIR)/ce_segment-b0/report.json $(SIGNOFF_DIR)/ce_tracker-b0/report.json

$(addprefix layout-checks-b0-,$(PARTITIONS)): layout-checks-b0-%: build/pnr/%/b0/final.v
	$(PYTHON) scripts/check_slvt.py $< --top $*
	$(PYTHON) scripts/check_floorplan.py $* build/pnr/$*/b0/final.def --netlist $(B0_SYNTH_DIR)/$*/synth.v

layout-checks-b0-wismar_ce: build/pnr/wismar_ce/b0/final.v
	$(PYTHON) scripts/check_slvt.py $< --top wismar_ce
	$(PYTHON) scripts/check_floorplan.py wismar_ce build/pnr/wismar_ce/b0/final.def \
		$(foreach partition,$(PARTITIONS),--lef build/pnr/$(partition)/b0/views/$(partition).lef)

# The reset check and the pilot loop on B0's patched RTL and testbench, the loop with B0's
# workload case.
.PHONY: reset-check-b0 pilot-loop-b0
reset-check-b0: $(B0_DIR)/sources.done
	TB_DIR=$(B0_DIR)/tb WORK_DIR=build/tb/b0/reset_check tools/reset_check.sh $(B0_DIR)/rtl

pilot-loop-b0: $(B0_DIR)/sources.done
	PILOT_CASE=b0_workload TB_DIR=$(B0_DIR)/tb WORK_DIR=build/tb/b0/pilot_loop \
		tools/pilot_loop_latency.sh tests/cases $(B0_DIR)/rtl

signoff-b0-scripts: reset-check-b0 pilot-loop-b0 \
	$(addprefix equiv-b0-,$(PARTITIONS)) $(addprefix compare-b0-,$(PARTITIONS)) \
	$(addprefix layout-checks-b0-,$(LEVELS)) \
	scan-shift-b0-wismar_ce flat-timing-b0 ir-share-b0

signoff-b0:
	command -v /usr/bin/time >/dev/null || { echo "signoff-b0: /usr/bin/time is missing"; exit 1; }
	mkdir -p $(SIGNOFF_DIR)
	$(MAKE) eco-b0-ce_segment eco-b0-ce_tracker $(B0_VIEWS)
	$(MAKE) frozen-lists-check
	status=0; \
	$(MAKE) signoff-ce_segment-b0 > $(SIGNOFF_DIR)/ce_segment-b0.log 2>&1 & segment_pid=$$!; \
	$(MAKE) signoff-ce_tracker-b0 > $(SIGNOFF_DIR)/ce_tracker-b0.log 2>&1 & tracker_pid=$$!; \
	$(MAKE) eco-b0-wismar_ce build/pnr/wismar_ce/final.v TOOL_THREADS=$(SIGNOFF_LAYOUT_THREADS); top_status=$$?; \
	wait $$segment_pid || status=1; \
	wait $$tracker_pid || status=1; \
	release_pids=""; \
	$(call release_start,ce_segment-b0); \
	$(call release_start,ce_tracker-b0); \
	for pid in $(TOP_RUN_WAITS_FOR); do \
		echo "waiting for process $$pid (A0's release run of the top) before B0's top run"; \
		while kill -0 $$pid 2>/dev/null; do sleep 20; done; \
	done; \
	if [ $$top_status -eq 0 ]; then \
		$(MAKE) signoff-wismar_ce-b0 > $(SIGNOFF_DIR)/wismar_ce-b0.log 2>&1 || status=1; \
		$(call release_start,wismar_ce-b0); \
	else \
		status=1; \
	fi; \
	for level in $(LEVELS); do echo "== $$level-b0"; tail -n 30 $(SIGNOFF_DIR)/$$level-b0.log; done; \
	$(MAKE) -k signoff-b0-scripts || status=1; \
	$(release_wait); \
	exit $$status

# LAYOUT ON ANOTHER BUILD'S LEVELS
# Each level of ECO_FROM_LEVELS takes the other build's routed layout with a patch from that
# build's synthesized netlist to this one's. In A1's tree this lays A1's segment out as A0's
# routed segment with the mend of its output pass, so that B1's segment, B0's edge-smoothing
# patch on it, meets the same cells that B0's patch was closed on. The patch's mask split serves
# B0's words only and is off. Each value is read from the net nearest its registers, and the
# repair may buffer (flow/eco/ce_segment.tcl). Sign-off compares the layout with A1's synthesis
# with its operators built as the other build's A0 synthesis built them, and so is B1's.
ECO_FROM_LIMIT := 400
ECO_FROM_ROUTED := $(addprefix build/pnr/,$(addsuffix /routed.def,$(ECO_FROM_LEVELS)))
ECO_FROM_CHOICES := $(addprefix $(B0_ALIGNED_DIR)/,$(addsuffix /a0/choices.txt,$(ECO_FROM_LEVELS)))
ECO_ALIGNED_DIR := build/synth_eco_aligned
# The instances whose RTL the change touches, through whose gates the endpoints that the patch
# must prove unchanged run.
ECO_FROM_CHANGED_ce_segment := u_output_pass

# In A1's tree, B0's rules build B1, whose segment ECO takes the threshold swaps of its own setting
# (flow/eco/ce_segment.tcl).
B0_ECO_SETTINGS = $(if $(ECO_FROM),ECO_SWAP_MARGIN=60)

$(ECO_FROM_ROUTED): build/pnr/%/routed.def: $(ECO_ALIGNED_DIR)/%/synth.v $(ECO_FROM)/build/pnr/%/routed.def \
		scripts/eco_patch.py flow/eco/eco.tcl flow/eco/apply_patch.tcl flow/eco/%.tcl
	rm -rf $(foreach folder,results logs reports objects,build/pnr/$*/$(folder)/asap7/$*/base)
	rm -f build/pnr/$*/final.gds
	mkdir -p $(PNR_RESULTS)
	cp $(ECO_FROM)/$(PNR_RESULTS)/* $(PNR_RESULTS)/
	mv $(PNR_RESULTS)/6_1_fill.odb $(PNR_RESULTS)/6_1_base.odb
	cp $(PNR_RESULTS)/6_1_fill.sdc $(PNR_RESULTS)/6_1_base.sdc
	cp $(PNR_RESULTS)/6_final.spef $(PNR_RESULTS)/6_1_base.spef
	$(PYTHON) scripts/eco_patch.py $(ECO_FROM)/build/synth/$*/synth.v $(ECO_ALIGNED_DIR)/$*/synth.v \
		$(PNR_RESULTS)/6_final.v --liberty $(LIBERTY_FILES) --limit $(ECO_FROM_LIMIT) --no-split --earliest \
		--sparse --patterns 65536 --prove --prove-units $(ECO_FROM_CHANGED_$*) \
		-o build/pnr/$*/eco.patch.tmp | tee build/pnr/$*/eco.log
	mv build/pnr/$*/eco.patch.tmp build/pnr/$*/eco.patch
	ECO_REPAIR_BUFFERS=1 ECO_PATCH=$(CURDIR)/build/pnr/$*/eco.patch ECO_CELL_LIMIT=$(ECO_FROM_LIMIT) $(layout_flow) \
		DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/pnr/$* FLOW_ROOT=$(CURDIR) \
		FLOW_VARIANT=base RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(PNR_RESULTS)/6_1_fill.odb
	cp $(PNR_RESULTS)/6_1_base.sdc $(PNR_RESULTS)/6_1_fill.sdc
	cp $(PNR_RESULTS)/6_1_base.sdc $(PNR_RESULTS)/6_final.sdc
	$(layout_flow) DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/pnr/$* \
		FLOW_ROOT=$(CURDIR) FLOW_VARIANT=base do-6_report
	cp $(PNR_RESULTS)/6_final.def $@

# The level's B0 layout in the tree is the other build's B0 layout with the same mend, patched
# from the other build's B0 synthesis with A0's operators to this one's, which sign-off's B0
# configuration compares it with: in A1's tree, B1's segment is B0's routed segment with the mend
# of its output pass, as A1's is A0's.
$(ECO_FROM_B0_LAYOUTS): build/pnr/%/b0/final.def: $(B0_ALIGNED_DIR)/%/synth.v $(ECO_FROM)/build/pnr/%/b0/final.def \
		$(ECO_FROM)/$(B0_ALIGNED_DIR)/%/synth.v scripts/eco_patch.py flow/eco/eco.tcl flow/eco/apply_patch.tcl \
		flow/eco/%.tcl
	rm -rf $(foreach folder,results logs reports objects,build/pnr/$*/$(folder)/asap7/$*/$(B0_VARIANT))
	rm -f $(@D)/final.gds $(@D)/final.v
	mkdir -p $(B0_RESULTS) $(@D)
	cp $(ECO_FROM)/$(B0_RESULTS)/6_1_fill.odb $(B0_RESULTS)/6_1_base.odb
	cp $(ECO_FROM)/$(B0_RESULTS)/6_1_fill.sdc $(B0_RESULTS)/6_1_base.sdc
	cp $(ECO_FROM)/$(B0_RESULTS)/6_final.spef $(B0_RESULTS)/6_1_base.spef
	$(PYTHON) scripts/eco_patch.py $(ECO_FROM)/$(B0_ALIGNED_DIR)/$*/synth.v $(B0_ALIGNED_DIR)/$*/synth.v \
		$(ECO_FROM)/$(B0_RESULTS)/6_final.v --liberty $(LIBERTY_FILES) --limit $(ECO_FROM_LIMIT) --no-split \
		--earliest --sparse --patterns 65536 --prove --prove-units $(ECO_FROM_CHANGED_$*) \
		-o $(@D)/eco.patch.tmp | tee $(@D)/patch.log
	mv $(@D)/eco.patch.tmp $(@D)/eco.patch
	ECO_REPAIR_BUFFERS=1 ECO_PATCH=$(CURDIR)/$(@D)/eco.patch ECO_CELL_LIMIT=$(ECO_FROM_LIMIT) $(layout_flow) \
		DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/pnr/$* FLOW_ROOT=$(CURDIR) \
		FLOW_VARIANT=$(B0_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(B0_RESULTS)/6_1_fill.odb
	cp $(B0_RESULTS)/6_1_base.sdc $(B0_RESULTS)/6_1_fill.sdc
	cp $(B0_RESULTS)/6_1_base.sdc $(B0_RESULTS)/6_final.sdc
	$(layout_flow) DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk WORK_HOME=$(CURDIR)/build/pnr/$* \
		FLOW_ROOT=$(CURDIR) FLOW_VARIANT=$(B0_VARIANT) do-6_report
	cp $(B0_RESULTS)/6_final.def $@

# Such a level keeps the other build's placement, from which the tracker's floorplan takes its
# height. Placed anew, it would empty the level's results, the ECO's with them.
ECO_FROM_PLACED := $(addprefix build/pnr/,$(addsuffix /placed.def,$(ECO_FROM_LEVELS)))

$(ECO_FROM_PLACED): build/pnr/%/placed.def: $(ECO_FROM)/build/pnr/%/placed.def
	mkdir -p $(@D)
	cp $< $@

$(ECO_FROM_CHOICES): $(B0_ALIGNED_DIR)/%/a0/choices.txt: $(ECO_FROM)/$(B0_ALIGNED_DIR)/%/a0/choices.txt
	mkdir -p $(@D)
	cp $< $@

.PHONY: $(addprefix synth-eco-aligned-,$(ECO_FROM_LEVELS)) $(addprefix equiv-eco-,$(ECO_FROM_LEVELS))
$(addprefix synth-eco-aligned-,$(ECO_FROM_LEVELS)): synth-eco-aligned-%: $(ECO_ALIGNED_DIR)/%/synth.v

$(ECO_ALIGNED_DIR)/%/synth.v: build/synth/%/inputs.sha $(B0_ALIGNED_DIR)/%/a0/choices.txt
	mkdir -p $(@D)
	$(call synthesize_like,$*,constraints/$*.func.sdc,build/synth/$*/files.f,$(@D),$(B0_ALIGNED_DIR)/$*/a0/choices.txt) 2>&1 \
		| tee $(@D)/synth.log
	@$(call synthesis_finished,$(@D)/synth.log)

# As for B0, the ECO's final netlist is proved equal to the RTL in two steps: the aligned
# synthesis against the RTL, and the final netlist against the aligned synthesis.
$(addprefix equiv-eco-,$(ECO_FROM_LEVELS)): equiv-eco-%: build/pnr/%/final.v $(ECO_ALIGNED_DIR)/%/synth.v
	$(call equivalence,$*,build/synth/$*/files.f,$(ECO_ALIGNED_DIR)/$*/synth.v,$(ECO_ALIGNED_DIR)/$*/stages,$(EQUIV_DIR)/$*/eco_synth)
	mkdir -p $(EQUIV_DIR)/$*
	echo $(ECO_ALIGNED_DIR)/$*/synth.v > $(EQUIV_DIR)/$*/eco_aligned.f
	$(call equivalence,$*,$(EQUIV_DIR)/$*/eco_aligned.f,$<,-,$(EQUIV_DIR)/$*/eco,scan)

# A1 AND B1
# A1 is A0 with the mends of eco/a1, and B1 is B0 with the same mends. A1's segment is A0's routed
# segment with the mend of its output pass as a layout ECO, and B1's is B0's routed segment with
# the same mend; A1's tracker and top are laid out anew, and B1's are B0's ECOs on A1's. Both are
# built in a tree of their own, build/a1, that holds the project's sources with A1's RTL and
# testbench in rtl/ and tb/, and B1's patches in eco/b0: B0's, with a copy from eco/b1 in place of
# any that had to be rebased on A1. The tree's own Makefile then builds A1 with A0's rules and B1
# with B0's, and takes A0's and B0's routed segments from this build, so that A0, B0 and their
# records stay as release 1.0 built them. A1's feed points and
# B1's [frozen] tables are committed as signoff/LEVEL-a1.feeds.toml and signoff/LEVEL-b1.frozen.toml,
# and the tree gets them under the names that its rules read. Files are copied into the tree only
# where their contents change, so that the tree's date-driven stages stay valid across checkouts.
A1_TREE := build/a1
A1_STAGE := build/a1_stage
A1_PATCHES = $(sort $(wildcard eco/a1/rtl/*.patch)) $(sort $(wildcard eco/a1/tb/*.patch)) \
	$(sort $(wildcard eco/a1/flow/*.patch))
A1_TREE_FOLDERS := Makefile tools flow constraints scripts designs signoff rtl tb eco model doc
# A1's and B1's segments are ECOs on A0's and B0's routed segments (section LAYOUT ON ANOTHER
# BUILD'S LEVELS). Release 1.1 laid A1's segment out anew and made B1's B0's patch on it, which
# missed its ECO size and setup; that build runs at commit 3484183 (run record Release 1.1 (R26)).
# Its two segment settings below (B1_SEGMENT_PATCH_OPTIONS, B1_SEGMENT_ECO_SETTINGS) stay for it,
# behind A1_SEGMENT_ECO set empty, and no target of this commit's build uses them.
A1_SEGMENT_ECO ?= 1
# B0's segment patch on A1's new segment leaves out the single-load links of the mask branches
# that it copies, reads each value from the net nearest its registers, and keeps the configuration
# read multiplexer behind one product term (run record A1 and the first B1 ECOs, B1-3 and B1-4).
B1_SEGMENT_PATCH_OPTIONS := --short-shadows --splice --earliest --limit-warns
# B1's tracker's new flops move next to the registers whose clock leaves they take, where those lie
# more than 20 um away (run record A1 and the first B1 ECOs, B1's tracker).
B1_TRACKER_ECO_SETTINGS := ECO_FLOP_REACH=20
# B0's segment patch on A1's new segment misses the 400-cell limit (413 cells in release 1.1, and
# 436 after the stage's repair on R25's, run record A1 and the first B1 ECOs, B1-4). The patch and
# the stage are built all the same (--limit-warns above), and sign-off reports the miss.
B1_SEGMENT_ECO_SETTINGS := ECO_OVER_LIMIT=warn
A1_MAKE = $(MAKE) -C $(A1_TREE) TOOL_THREADS=$(TOOL_THREADS) $(if $(A1_SEGMENT_ECO),ECO_FROM=$(CURDIR)) \
	'B0_PATCH_OPTIONS_ce_segment=$(B1_SEGMENT_PATCH_OPTIONS)' \
	'B0_ECO_SETTINGS_ce_tracker=$(B1_TRACKER_ECO_SETTINGS)' \
	'B0_ECO_SETTINGS_ce_segment=$(B1_SEGMENT_ECO_SETTINGS)'

# What A1's segment is laid out on: A0's routed segment and the file of choices of A0's
# synthesis; and B1's: B0's routed segment and B0's synthesis with A0's operators.
A1_ECO_BASES := $(if $(A1_SEGMENT_ECO),gds-ce_segment $(B0_ALIGNED_DIR)/ce_segment/a0/choices.txt)
B1_ECO_BASES := $(if $(A1_SEGMENT_ECO),eco-b0-ce_segment synth-b0-aligned-ce_segment)
# B1's segment is then two ECOs on A0's routed segment: B0's edge smoothing, whose sign-off is B0's
# own configuration (signoff/ce_segment-b0.toml, into build/signoff/ce_segment-b0), and the mend
# on B0's, whose sign-off is B1's. signoff-b1 runs both, one after the other.
B1_FIRST_ECO_SIGNOFF = $(if $(A1_SEGMENT_ECO),$(MAKE) signoff-ce_segment-b0 > $(A1_SIGNOFF_DIR)/b0_segment.log 2>&1,true)
A1_ECO_SYNTH := $(if $(A1_SEGMENT_ECO),synth-eco-aligned-ce_segment)

.PHONY: a1-tree a1-sources
a1-tree:
	rm -rf $(A1_STAGE)
	mkdir -p $(A1_STAGE) $(A1_TREE)
	cp -r $(A1_TREE_FOLDERS) $(A1_STAGE)/
	for patch in $(A1_PATCHES); do \
		echo "a1: applying $$patch"; \
		patch -p1 -d $(A1_STAGE) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rm -rf $(A1_STAGE)/eco/a1 $(A1_STAGE)/eco/b1
	for patch in $(patsubst eco/b1/%,%,$(wildcard eco/b1/rtl/*.patch eco/b1/tb/*.patch)); do \
		test -f eco/b0/$$patch || { echo "a1: eco/b1/$$patch rebases no patch of eco/b0"; exit 1; }; \
		cp eco/b1/$$patch $(A1_STAGE)/eco/b0/$$patch; \
	done
	for level in $(LEVELS); do \
		if [ -f signoff/$$level-a1.feeds.toml ]; then \
			cp signoff/$$level-a1.feeds.toml $(A1_STAGE)/signoff/$$level.feeds.toml; \
		fi; \
	done
	rsync -rc --delete --exclude /build --exclude /tests $(A1_STAGE)/ $(A1_TREE)/
	ln -sfn $(CURDIR)/tests $(A1_TREE)/tests
	rm -rf $(A1_STAGE)

# A1's sources are the tree's rtl/ and tb/, and B1's the tree's build/b0/rtl and tb.
a1-sources: a1-tree
	$(A1_MAKE) b0-sources

# A1 AND B1 SIGN-OFF
# The same schedule as A0's and B0's, with the layouts built in the tree and the sign-off command
# run here on the A1 and B1 configurations. Their runs go into build/signoff/a1, A1's under the
# level's name and B1's under LEVEL-b0, the names from which the tree's scripts read them.
A1_SIGNOFF_DIR := $(SIGNOFF_DIR)/a1
A1_RELEASE_DIR := $(A1_SIGNOFF_DIR)/release
A1_SCRIPT_ARGS = SIGNOFF_DIR=$(CURDIR)/$(A1_SIGNOFF_DIR)
a1_release_start = if [ "$(RELEASE)" = 1 ]; then mkdir -p $(A1_RELEASE_DIR); \
	$(MAKE) release-$(1) > $(A1_RELEASE_DIR)/$(1).log 2>&1 & release_pids="$$release_pids $$!"; fi

.PHONY: signoff-a1b1 signoff-a1 signoff-b1 frozen-lists-b1 frozen-lists-b1-check feed-points-a1 \
	$(addprefix signoff-,$(addsuffix -a1,$(LEVELS)) $(addsuffix -b1,$(LEVELS))) \
	$(addprefix release-,$(addsuffix -a1,$(LEVELS)) $(addsuffix -b1,$(LEVELS)))

signoff-a1b1: RELEASE := 1
signoff-a1b1:
	status=0; release_pids=""; \
	$(MAKE) signoff-a1 RELEASE=1 || status=1; \
	$(call a1_release_start,wismar_ce-a1); \
	$(MAKE) signoff-b1 RELEASE=1 TOP_RUN_WAITS_FOR="$$release_pids" || status=1; \
	$(release_wait); \
	echo "== release runs"; \
	for name in $(addsuffix -a1,$(LEVELS)) $(addsuffix -b1,$(LEVELS)); do \
		echo "$$name: $$(grep -h "^SIGNOFF" $(A1_RELEASE_DIR)/$$name.log 2>/dev/null || echo 'no verdict in the release run')"; \
	done; \
	exit $$status

# A level's sign-off run names its configuration, and the folder the name that the tree reads.
a1_folder = $(if $(filter %-b1,$(1)),$(patsubst %-b1,%-b0,$(1)),$(patsubst %-a1,%,$(1)))
a1_level = $(firstword $(subst -, ,$(1)))

$(addprefix release-,$(addsuffix -a1,$(LEVELS)) $(addsuffix -b1,$(LEVELS))): release-%:
	mkdir -p $(A1_RELEASE_DIR)
	$(call measure,a1/release-$*) signoff run signoff/$*.toml --release \
		-j $(RELEASE_JOBS_$(call a1_level,$*)) --out $(A1_RELEASE_DIR)/$*

$(addprefix signoff-,$(addsuffix -a1,$(LEVELS)) $(addsuffix -b1,$(LEVELS))): signoff-%:
	mkdir -p $(A1_SIGNOFF_DIR)
	$(call measure,a1/$*) signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_$(call a1_level,$*)) --record \
		--out $(A1_SIGNOFF_DIR)/$(call a1_folder,$*)

signoff-a1: a1-sources
	command -v /usr/bin/time >/dev/null || { echo "signoff-a1: /usr/bin/time is missing"; exit 1; }
	mkdir -p $(A1_SIGNOFF_DIR)
	$(if $(A1_ECO_BASES),$(MAKE) $(A1_ECO_BASES))
	$(A1_MAKE) $(A1_ECO_SYNTH) gds-ce_segment gds-ce_tracker views-ce_segment views-ce_tracker
	status=0; \
	if [ -n "$(A1_SEGMENT_ECO)" ] && ! $(MAKE) frozen-lists-a1-check; then \
		status=1; \
		$(MAKE) frozen-lists-a1 || exit 1; \
		echo "signoff-a1: A1's frozen table differs from the build, so it is written to signoff/ from it and this run fails"; \
	fi; \
	$(MAKE) signoff-ce_segment-a1 > $(A1_SIGNOFF_DIR)/ce_segment.log 2>&1 & segment_pid=$$!; \
	$(MAKE) signoff-ce_tracker-a1 > $(A1_SIGNOFF_DIR)/ce_tracker.log 2>&1 & tracker_pid=$$!; \
	$(A1_MAKE) gds-wismar_ce TOOL_THREADS=$(SIGNOFF_LAYOUT_THREADS) && $(A1_MAKE) feed-points-check; top_status=$$?; \
	wait $$segment_pid || status=1; \
	wait $$tracker_pid || status=1; \
	release_pids=""; \
	$(call a1_release_start,ce_segment-a1); \
	$(call a1_release_start,ce_tracker-a1); \
	if [ $$top_status -eq 0 ]; then \
		$(MAKE) signoff-wismar_ce-a1 > $(A1_SIGNOFF_DIR)/wismar_ce.log 2>&1 || status=1; \
	else \
		status=1; \
	fi; \
	for level in $(LEVELS); do echo "== $$level-a1"; tail -n 30 $(A1_SIGNOFF_DIR)/$$level.log; done; \
	$(A1_MAKE) -k signoff-scripts $(A1_SCRIPT_ARGS) || status=1; \
	$(release_wait); \
	exit $$status

signoff-b1: a1-sources
	command -v /usr/bin/time >/dev/null || { echo "signoff-b1: /usr/bin/time is missing"; exit 1; }
	mkdir -p $(A1_SIGNOFF_DIR)
	$(if $(A1_ECO_BASES),$(MAKE) $(A1_ECO_BASES) $(B1_ECO_BASES))
	$(A1_MAKE) eco-b0-ce_segment eco-b0-ce_tracker synth-b0-aligned-ce_segment synth-b0-aligned-ce_tracker \
		$(B0_VIEWS)
	status=0; \
	if ! $(MAKE) frozen-lists-b1-check; then \
		status=1; \
		$(MAKE) frozen-lists-b1 || exit 1; \
		echo "signoff-b1: B1's frozen tables differ from the build, so they are written to signoff/ from it and this run fails"; \
	fi; \
	( $(MAKE) signoff-ce_segment-b1 > $(A1_SIGNOFF_DIR)/ce_segment-b0.log 2>&1; segment_status=$$?; \
		$(B1_FIRST_ECO_SIGNOFF) || segment_status=1; exit $$segment_status ) & segment_pid=$$!; \
	$(MAKE) signoff-ce_tracker-b1 > $(A1_SIGNOFF_DIR)/ce_tracker-b0.log 2>&1 & tracker_pid=$$!; \
	$(A1_MAKE) eco-b0-wismar_ce build/pnr/wismar_ce/final.v TOOL_THREADS=$(SIGNOFF_LAYOUT_THREADS); top_status=$$?; \
	wait $$segment_pid || status=1; \
	wait $$tracker_pid || status=1; \
	release_pids=""; \
	$(call a1_release_start,ce_segment-b1); \
	$(call a1_release_start,ce_tracker-b1); \
	for pid in $(TOP_RUN_WAITS_FOR); do \
		echo "waiting for process $$pid (A1's release run of the top) before B1's top run"; \
		while kill -0 $$pid 2>/dev/null; do sleep 20; done; \
	done; \
	if [ $$top_status -eq 0 ]; then \
		$(MAKE) signoff-wismar_ce-b1 > $(A1_SIGNOFF_DIR)/wismar_ce-b0.log 2>&1 || status=1; \
		$(call a1_release_start,wismar_ce-b1); \
	else \
		status=1; \
	fi; \
	for level in $(LEVELS); do echo "== $$level-b1"; tail -n 30 $(A1_SIGNOFF_DIR)/$$level-b0.log; done; \
	$(A1_MAKE) -k signoff-b0-scripts $(A1_SCRIPT_ARGS) || status=1; \
	$(release_wait); \
	exit $$status

# A1 AND B1 HAND-OFF
# The tree's hand-offs of its A0 and B0 are A1's and B1's, copied to build/handoff/A1 and B1.
.PHONY: handoff-a1 handoff-b1
handoff-a1 handoff-b1: handoff-%: a1-tree
	$(A1_MAKE) handoff REVISION=$(if $(filter a1,$*),A0,B0)
	rm -rf build/handoff/$(subst a,A,$(subst b,B,$*))
	mkdir -p build/handoff
	cp -r $(A1_TREE)/build/handoff/$(if $(filter a1,$*),A0,B0) build/handoff/$(subst a,A,$(subst b,B,$*))

# B1's [frozen] tables name the tree's A1 layouts as their start.
FROZEN_B1_DIR := $(A1_SIGNOFF_DIR)/frozen
FROZEN_B1_OUT ?= signoff

frozen-lists-b1:
	rm -rf $(FROZEN_B1_DIR)
	mkdir -p $(FROZEN_B1_DIR) $(FROZEN_B1_OUT)
	$(A1_MAKE) frozen-lists FROZEN_OUT=$(CURDIR)/$(FROZEN_B1_DIR) FROZEN_START_PREFIX=$(A1_TREE)/ \
		'FROZEN_OPTIONS=--revision B1 --base A1 --target frozen-lists-b1'
	for partition in $(PARTITIONS); do \
		cp $(FROZEN_B1_DIR)/$$partition-b0.frozen.toml $(FROZEN_B1_OUT)/$$partition-b1.frozen.toml || exit 1; \
	done

frozen-lists-b1-check:
	$(MAKE) frozen-lists-b1 FROZEN_B1_OUT=$(A1_SIGNOFF_DIR)/frozen_check
	for partition in $(PARTITIONS); do \
		cmp signoff/$$partition-b1.frozen.toml $(A1_SIGNOFF_DIR)/frozen_check/$$partition-b1.frozen.toml || \
			{ echo "the frozen table of $$partition-b1 differs from the build: run make frozen-lists-b1"; exit 1; }; \
	done

# A1's segment is an ECO on A0's routed segment, and its [frozen] table is generated in the same way.
FROZEN_A1_DIR := $(A1_SIGNOFF_DIR)/frozen_a1
.PHONY: frozen-lists-a1 frozen-lists-a1-check
frozen-lists-a1:
	rm -rf $(FROZEN_A1_DIR)
	mkdir -p $(FROZEN_A1_DIR) $(FROZEN_B1_OUT)
	$(A1_MAKE) frozen-list-eco-ce_segment FROZEN_OUT=$(CURDIR)/$(FROZEN_A1_DIR) \
		'FROZEN_OPTIONS=--revision A1 --base A0 --target frozen-lists-a1'
	cp $(FROZEN_A1_DIR)/ce_segment-eco.frozen.toml $(FROZEN_B1_OUT)/ce_segment-a1.frozen.toml

frozen-lists-a1-check:
	$(MAKE) frozen-lists-a1 FROZEN_B1_OUT=$(A1_SIGNOFF_DIR)/frozen_check
	cmp signoff/ce_segment-a1.frozen.toml $(A1_SIGNOFF_DIR)/frozen_check/ce_segment-a1.frozen.toml || \
		{ echo "the frozen table of ce_segment-a1 differs from the build: run make frozen-lists-a1"; exit 1; }

# A1's feed points, read from the tree's layouts.
feed-points-a1: a1-tree
	$(A1_MAKE) feed-points
	for level in $(LEVELS); do cp $(A1_TREE)/signoff/$$level.feeds.toml signoff/$$level-a1.feeds.toml || exit 1; done

# A1 AND B1 IN CONTINUOUS INTEGRATION
# After A0's checks: A1's and B1's sources, the function checks of their six configurations, the
# reset check and the pilot loop on both, and A1's synthesis with the early constraint check of
# every A1 level on its netlist. The flow through placement runs on A0's segment only, so that CI
# stays near its 20 minutes.
CI_A1_DIR := $(CI_DIR)/a1
CI_A1_CONFIGS := $(addsuffix -a1,$(LEVELS)) $(addsuffix -b1,$(LEVELS))

ci-a1: a1-sources
	mkdir -p $(CI_A1_DIR)
	$(MAKE) ci-function-a1 > $(CI_A1_DIR)/function.log 2>&1 & function_pid=$$!; \
	$(MAKE) ci-flow-a1; flow_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	cat $(CI_A1_DIR)/function.log; \
	echo "ci-a1: flow exit $$flow_status, function checks exit $$function_status"; \
	test $$flow_status -eq 0 && test $$function_status -eq 0

ci-function-a1:
	mkdir -p $(CI_A1_DIR)
	$(A1_MAKE) reset-check pilot-loop reset-check-b0 pilot-loop-b0
	pids=""; \
	for name in $(CI_A1_CONFIGS); do \
		signoff run signoff/$$name.toml --only lock,design,bench,mutants,coverage -j $(CI_A1_JOBS) \
			--out $(CI_A1_DIR)/$$name > $(CI_A1_DIR)/$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for name in $(CI_A1_CONFIGS); do echo "== $$name"; cat $(CI_A1_DIR)/$$name.log; done; \
	exit $$status

CI_A1_JOBS ?= 2

ci-flow-a1:
	$(A1_MAKE) synth
	for level in $(LEVELS); do \
		signoff run signoff/$$level-a1.toml --early $(A1_TREE)/build/synth/$$level/synth.v -j $(SIGNOFF_JOBS) \
			--out $(CI_A1_DIR)/early_$$level || exit 1; \
	done

# ferdinand-nfc build
#
# Each stage writes build/<level>/<n>_<stage>.*; a stage is redone when the
# content of its inputs changes (see the .inputs files), not their dates.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 4
ROUTE_THREADS ?= 8
PYTHON ?= python3
BUILD := build
CORNER ?= slow

CHANNEL := nfc_channel
TOP := ferdinand_nfc

include tools/tools.mk
include scripts/scan.mk
include scripts/own.mk
include scripts/handoff.mk
include scripts/views_compare.mk
include scripts/bench.mk
include scripts/spares.mk
include scripts/eco.mk
include scripts/power.mk
include scripts/lockstep.mk

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

FILES_$(CHANNEL) := $(call design_files,designs/$(CHANNEL).json)
FILES_$(TOP) := $(call design_files,design.json)
SDC_$(CHANNEL) := constraints/$(CHANNEL).sdc
SDC_$(TOP) := constraints/$(TOP).sdc
# Constraint files of a level: all but those named after the other level and
# the notes
CONSTRAINTS_$(CHANNEL) := $(filter-out constraints/$(TOP)% constraints/README.rst,$(wildcard constraints/*))
CONSTRAINTS_$(TOP) := $(filter-out constraints/$(CHANNEL)% constraints/README.rst,$(wildcard constraints/*))
CLOCKS_$(CHANNEL) := clk_core clk_half clk_quarter clk_host
BLACKBOXES_$(TOP) := $(CHANNEL)

LAYOUT_COMMON := flow/common.tcl flow/scan_swap.tcl flow/power.tcl flow/checks.tcl
STAGE_COMMON := $(LAYOUT_COMMON) flow/stage.tcl flow/clock.tcl flow/parasitics.tcl

# The final extraction runs in OpenROAD (flow/parasitics.tcl), so its version
# joins the stamps
TOOL_VERSIONS += $(shell openroad -version 2>&1 | head -1)

# Kit views for the GDS merge
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/$(SRAM).lef
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds
GDS_LEFS_$(CHANNEL) := $(KIT_LEFS)
GDS_FILES_$(CHANNEL) := $(KIT_GDS)
GDS_LEFS_$(TOP) := $(KIT_LEFS) $(BUILD)/$(CHANNEL)/views/$(CHANNEL).lef
GDS_FILES_$(TOP) := $(KIT_GDS) $(BUILD)/$(CHANNEL)/final.gds

# A trial synthesis of the channel with another number of chip enables
# (make synth-channel NUM_CE=8) goes to a folder of its own.
ifdef NUM_CE
CHANNEL_SYNTH := $(BUILD)/$(CHANNEL)/num_ce_$(NUM_CE)
PARAMETERS_$(CHANNEL) := NUM_CE=$(NUM_CE)
else
CHANNEL_SYNTH := $(BUILD)/$(CHANNEL)
endif

.PHONY: all synth-channel floorplan-channel place-channel views-channel \
	synth-top floorplan-top place-top synth-channel-trials \
	cts-channel grt-channel route-channel final-channel gds-channel \
	cts-top grt-top route-top eco-top final-top gds-top views-top \
	check-floorplan-channel check-floorplan-top test-check-floorplan \
	test-flow-checks test-router-markers ci-flow equivalence-channel clean FORCE

.DEFAULT_GOAL := all
all: place-top

# Input stamps: the hash of every input and setting of a stage, rewritten
# only when it changes
define update_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Synthesis
synth-channel: $(CHANNEL_SYNTH)/1_synth.v
	@cat $(CHANNEL_SYNTH)/synth_counts.txt

$(CHANNEL_SYNTH)/1_synth.inputs: $(FILES_$(CHANNEL)) $(CONSTRAINTS_$(CHANNEL)) tools/synth.tcl FORCE
	$(call update_stamp,$(PARAMETERS_$(CHANNEL)) $(TOOL_VERSIONS))

$(CHANNEL_SYNTH)/1_synth.v: $(CHANNEL_SYNTH)/1_synth.inputs
	$(call run_synthesis,$(CHANNEL),$(CHANNEL_SYNTH),$(FILES_$(CHANNEL)),$(SDC_$(CHANNEL)),$(PARAMETERS_$(CHANNEL)),,)

synth-channel-trials:
	for count in 2 4 8; do $(MAKE) --no-print-directory synth-channel NUM_CE=$$count || exit 1; done
	@grep -H -E 'standard_cells|logic_cells_without_buffers|standard_cell_area' \
	  $(BUILD)/$(CHANNEL)/num_ce_*/synth_counts.txt

synth-top: $(BUILD)/$(TOP)/1_synth.v
	@cat $(BUILD)/$(TOP)/synth_counts.txt

$(BUILD)/$(TOP)/1_synth.inputs: $(FILES_$(TOP)) $(CONSTRAINTS_$(TOP)) tools/synth.tcl FORCE
	$(call update_stamp,$(TOOL_VERSIONS))

$(BUILD)/$(TOP)/1_synth.v: $(BUILD)/$(TOP)/1_synth.inputs
	$(call run_synthesis,$(TOP),$(BUILD)/$(TOP),$(FILES_$(TOP)),$(SDC_$(TOP)),,$(BLACKBOXES_$(TOP)),)

# Floorplan: outline, macros, pins, scan flops, power grid
floorplan-channel: $(BUILD)/$(CHANNEL)/2_floorplan.odb
floorplan-top: $(BUILD)/$(TOP)/2_floorplan.odb

$(BUILD)/%/2_floorplan.inputs: $(BUILD)/%/1_synth.v flow/%.tcl flow/floorplan_%.tcl \
		$(LAYOUT_COMMON) FORCE
	$(call update_stamp,$(TOOL_VERSIONS))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.inputs
	$(call run_layout,$*,flow/floorplan_$*.tcl,$(BUILD)/$*/2_floorplan.log)

# Placement: global and detailed placement, placed timing, flow checks
place-channel: $(BUILD)/$(CHANNEL)/3_place.odb
place-top: $(BUILD)/$(TOP)/3_place.odb

.SECONDEXPANSION:
$(BUILD)/%/3_place.inputs: $(BUILD)/%/2_floorplan.odb flow/%.tcl flow/place.tcl \
		$(wildcard flow/scan_stitch.tcl) $(LAYOUT_COMMON) $$(CONSTRAINTS_$$*) FORCE
	$(call update_stamp,$(TOOL_VERSIONS))

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.inputs
	$(call run_layout,$*,flow/place.tcl,$(BUILD)/$*/3_place.log)
	@cat $(BUILD)/$*/3_place_summary.txt

# The top reads the placed channel's abstract and timing views
$(BUILD)/$(TOP)/2_floorplan.inputs $(BUILD)/$(TOP)/3_place.inputs: \
	$(BUILD)/$(CHANNEL)/views/$(CHANNEL).lef $(BUILD)/$(CHANNEL)/views/$(CHANNEL)_slow.lib

views-channel: $(BUILD)/$(CHANNEL)/views/$(CHANNEL).lef

# The views come from the routed channel and its extracted parasitics
$(BUILD)/$(CHANNEL)/views.inputs: $(BUILD)/$(CHANNEL)/final.odb flow/views.tcl \
		flow/common.tcl flow/$(CHANNEL).tcl $(CONSTRAINTS_$(CHANNEL)) FORCE
	$(call update_stamp,$(TOOL_VERSIONS))

$(BUILD)/$(CHANNEL)/views/$(CHANNEL).lef $(BUILD)/$(CHANNEL)/views/$(CHANNEL)_slow.lib &: \
		$(BUILD)/$(CHANNEL)/views.inputs
	mkdir -p $(BUILD)/$(CHANNEL)/views
	for corner in slow typ fast; do \
	  $(MAKE) --no-print-directory view-corner CORNER=$$corner || exit 1; \
	done

VIEW_LEVEL ?= $(CHANNEL)
.PHONY: view-corner views-top
view-corner:
	$(call run_layout,$(VIEW_LEVEL),flow/views.tcl,$(BUILD)/$(VIEW_LEVEL)/views_$(CORNER).log)

# The top's hand-off views, the same way: abstract and one timing view a
# corner, from the routed top and its extracted parasitics
views-top: $(BUILD)/$(TOP)/views/$(TOP).lef

$(BUILD)/$(TOP)/views.inputs: $(BUILD)/$(TOP)/final.odb flow/views.tcl \
		flow/common.tcl flow/$(TOP).tcl $(CONSTRAINTS_$(TOP)) FORCE
	$(call update_stamp,$(TOOL_VERSIONS))

$(BUILD)/$(TOP)/views/$(TOP).lef $(BUILD)/$(TOP)/views/$(TOP)_slow.lib &: \
		$(BUILD)/$(TOP)/views.inputs
	mkdir -p $(BUILD)/$(TOP)/views
	for corner in slow typ fast; do \
	  $(MAKE) --no-print-directory view-corner VIEW_LEVEL=$(TOP) CORNER=$$corner || exit 1; \
	done

# Clock tree: trees, the common insertion target, repair at both corners
cts-channel: $(BUILD)/$(CHANNEL)/4_cts.odb
cts-top: $(BUILD)/$(TOP)/4_cts.odb

$(BUILD)/%/4_cts.inputs: $(BUILD)/%/3_place.odb flow/%.tcl flow/cts.tcl flow/clock_tree_%.tcl \
		$(STAGE_COMMON) $$(CONSTRAINTS_$$*) FORCE
	$(call update_stamp,$(TOOL_VERSIONS))

$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.inputs
	$(call run_layout,$*,flow/cts.tcl,$(BUILD)/$*/4_cts.log)
	@cat $(BUILD)/$*/4_cts_summary.txt

# Global route and repair on the routes; judged here before detailed routing
grt-channel: $(BUILD)/$(CHANNEL)/5_1_grt.odb
grt-top: $(BUILD)/$(TOP)/5_1_grt.odb

$(BUILD)/%/5_1_grt.inputs: $(BUILD)/%/4_cts.odb flow/%.tcl flow/global_route.tcl \
		$(STAGE_COMMON) $$(CONSTRAINTS_$$*) FORCE
	$(call update_stamp,$(TOOL_VERSIONS))

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/5_1_grt.inputs
	$(call run_layout,$*,flow/global_route.tcl,$(BUILD)/$*/5_1_grt.log)
	@cat $(BUILD)/$*/5_1_grt_summary.txt

# Antenna repair and detailed route
route-channel: $(BUILD)/$(CHANNEL)/5_2_route.odb
route-top: $(BUILD)/$(TOP)/5_2_route.odb

$(BUILD)/%/5_2_route.inputs: $(BUILD)/%/5_1_grt.odb flow/%.tcl flow/detail_route.tcl \
		$(STAGE_COMMON) $$(CONSTRAINTS_$$*) FORCE
	$(call update_stamp,$(TOOL_VERSIONS))

$(BUILD)/%/5_2_route.odb: private THREADS = $(ROUTE_THREADS)
$(BUILD)/%/5_2_route.odb: $(BUILD)/%/5_2_route.inputs
	$(call run_layout,$*,flow/detail_route.tcl,$(BUILD)/$*/5_2_route.log)
	@grep -E '^Detailed route took|violations|^Router markers' $(BUILD)/$*/5_2_route.log | tail -5

# The top's ECO: electrical repair on the extracted routes (flow/eco.tcl)
eco-top: $(BUILD)/$(TOP)/5_3_eco.odb

$(BUILD)/$(TOP)/5_3_eco.inputs: $(BUILD)/$(TOP)/5_2_route.odb flow/$(TOP).tcl flow/eco.tcl flow/port_fit.tcl flow/signoff_reference.tcl \
		$(STAGE_COMMON) $(CONSTRAINTS_$(TOP)) FORCE
	$(call update_stamp,$(TOOL_VERSIONS))

$(BUILD)/$(TOP)/5_3_eco.odb: private THREADS = $(ROUTE_THREADS)
$(BUILD)/$(TOP)/5_3_eco.odb: $(BUILD)/$(TOP)/5_3_eco.inputs
	$(call run_layout,$(TOP),flow/eco.tcl,$(BUILD)/$(TOP)/5_3_eco.log)
	@grep -E '^(ECO|Before the ECO|After the ECO|Antenna violations after|Router markers)' $(BUILD)/$(TOP)/5_3_eco.log

# Fill, final database, DEF, netlist and parasitics. The top finishes from
# its ECO, the channel from its routing.
final-channel: $(BUILD)/$(CHANNEL)/final.odb
final-top: $(BUILD)/$(TOP)/final.odb

$(BUILD)/$(TOP)/6_finish.inputs: $(BUILD)/$(TOP)/5_3_eco.odb

$(BUILD)/%/6_finish.inputs: $(BUILD)/%/5_2_route.odb flow/%.tcl flow/finish.tcl \
		$(STAGE_COMMON) $$(CONSTRAINTS_$$*) FORCE
	$(call update_stamp,$(TOOL_VERSIONS))

# One grouped rule a level: with a pattern rule of several targets, make
# remade the finish stage for the second target that it was asked for, once
# the stamp's recipe had run for the first in the same call.
define finish_rule
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef \
		$(BUILD)/$(1)/final_slow.spef $(BUILD)/$(1)/final_typ.spef $(BUILD)/$(1)/final_fast.spef &: \
		$(BUILD)/$(1)/6_finish.inputs
	$$(call run_layout,$(1),flow/finish.tcl,$(BUILD)/$(1)/6_finish.log)
	@cat $(BUILD)/$(1)/6_final_summary.txt
endef
$(foreach level,$(CHANNEL) $(TOP),$(eval $(call finish_rule,$(level))))

# GDS: the final DEF with the cells' layouts merged in by KLayout
gds-channel: $(BUILD)/$(CHANNEL)/final.gds
gds-top: $(BUILD)/$(TOP)/final.gds

$(BUILD)/%/gds.inputs: $(BUILD)/%/final.def flow/gds.py $$(GDS_LEFS_$$*) $$(GDS_FILES_$$*) FORCE
	$(call update_stamp,$(shell klayout -v))

# $(call merge_gds,level folder,level,LEF files,GDS files)
define merge_gds
	klayout -zz -r flow/gds.py -rd def=$(1)/final.def -rd out=$(1)/final.gds -rd top=$(2) \
	  -rd lefs='$(3)' -rd gds='$(4)' -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	  > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	@tail -1 $(1)/gds.log
endef

$(BUILD)/%/final.gds: $(BUILD)/%/gds.inputs
	$(call merge_gds,$(BUILD)/$*,$*,$(GDS_LEFS_$*),$(GDS_FILES_$*))

# Floorplan and scan targets of the placed design
check-floorplan-channel: $(BUILD)/$(CHANNEL)/3_place.odb
	$(call run_check,$(CHANNEL),$(BUILD)/$(CHANNEL)/3_place.def,$(BUILD)/$(CHANNEL)/check_floorplan.log)

check-floorplan-top: $(BUILD)/$(TOP)/3_place.odb
	$(call run_check,$(TOP),$(BUILD)/$(TOP)/3_place.def,$(BUILD)/$(TOP)/check_floorplan.log)

# The check must fail on the bad layout kept in tests/cases
test-check-floorplan:
	mkdir -p $(BUILD)/tests
	if $(call run_check_quiet,$(CHANNEL),tests/cases/check_floorplan/bad_channel.def,$(BUILD)/tests/check_floorplan_bad.log); then \
	  echo "check_floorplan passed a bad layout"; exit 1; \
	else \
	  grep '^CHECK FAIL' $(BUILD)/tests/check_floorplan_bad.log; \
	  grep -q '^CHECK FAIL: .* faults against' $(BUILD)/tests/check_floorplan_bad.log \
	    || { echo "check_floorplan stopped before its verdict"; exit 1; }; \
	  echo "check_floorplan failed the bad layout, as it must"; \
	fi

# The place stage's checks must fail on each bad input kept in tests/cases
test-flow-checks: $(BUILD)/$(CHANNEL)/2_floorplan.odb
	mkdir -p $(BUILD)/tests
	$(call run_flow_check_tests,$(CHANNEL))

# The router-marker check of the routing and ECO stages must stop on a report
# with markers and on a missing report, and pass a clean one
# $(call router_marker_case,name,report,where,expected text or PASS)
define router_marker_case
	@if $(call run_own_timing,tests/cases/router_markers/check_markers.tcl,$(BUILD)/tests/markers_$(1).log,\
	    FLOW_LEVEL=$(CHANNEL) FLOW_BUILD=$(BUILD)/$(CHANNEL) FLOW_BUILD_ROOT=$(BUILD) THREADS=1 \
	    TEST_REPORT=$(2) TEST_WHERE='$(3)'); then \
	  if [ '$(4)' = PASS ] && grep -q '^ROUTER MARKERS PASS' $(BUILD)/tests/markers_$(1).log; then \
	    echo "$(1): passed, as it must"; \
	  else echo "$(1): the check passed a bad report"; exit 1; fi; \
	else \
	  if [ '$(4)' != PASS ] && grep -q '$(4)' $(BUILD)/tests/markers_$(1).log; then \
	    grep -m 1 '$(4)' $(BUILD)/tests/markers_$(1).log; echo "$(1): stopped, as it must"; \
	  else echo "$(1): unexpected outcome"; tail -3 $(BUILD)/tests/markers_$(1).log; exit 1; fi; \
	fi
endef

test-router-markers:
	mkdir -p $(BUILD)/tests
	$(call router_marker_case,routing,tests/cases/router_markers/two_markers.rpt,after detailed routing,FLOW FAIL: 2 router markers after detailed routing)
	$(call router_marker_case,eco,tests/cases/router_markers/two_markers.rpt,after the ECO,FLOW FAIL: 2 router markers after the ECO)
	$(call router_marker_case,missing,$(BUILD)/tests/no_such_report.rpt,after detailed routing,no such file)
	$(call router_marker_case,clean,tests/cases/router_markers/clean.rpt,after detailed routing,PASS)

# What CI runs: the channel through global placement, then the checks
ci-flow: $(BUILD)/$(CHANNEL)/3_place.odb
	$(MAKE) --no-print-directory check-floorplan-channel
	$(MAKE) --no-print-directory test-check-floorplan
	$(MAKE) --no-print-directory test-flow-checks

# Equivalence of the last netlist of the CI flow with the RTL
equivalence-channel: $(BUILD)/$(CHANNEL)/3_place.odb
	$(call run_equivalence,$(CHANNEL))

clean:
	rm -rf $(BUILD)/$(CHANNEL) $(BUILD)/$(TOP) $(BUILD)/tests

FORCE:

# Pictures of the finished levels. PICTURE_NAME names them apart from the
# released ones that the README shows (make pictures-final PICTURE_NAME=_200mhz).
PICTURE_NAME ?=
.PHONY: pictures-final
pictures-final: $(BUILD)/$(CHANNEL)/final.def $(BUILD)/$(TOP)/final.def
	for level in $(CHANNEL) $(TOP); do \
	  QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$$level FLOW_BUILD_ROOT=$(BUILD) \
	    PICTURE_DEF=$(BUILD)/$$level/final.def PICTURE_FILE=doc/images/$${level}$(PICTURE_NAME)_final.png \
	    openroad -no_init -exit flow/picture.tcl > $(BUILD)/$$level/picture_final.log 2>&1 \
	    || { tail -20 $(BUILD)/$$level/picture_final.log; exit 1; }; \
	done

# Layout pictures for the README, drawn by OpenROAD from the placed DEF
.PHONY: pictures
pictures: $(BUILD)/$(CHANNEL)/3_place.def $(BUILD)/$(TOP)/3_place.def
	for level in $(CHANNEL) $(TOP); do \
	  QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$$level FLOW_BUILD_ROOT=$(BUILD) \
	    PICTURE_DEF=$(BUILD)/$$level/3_place.def PICTURE_FILE=doc/images/$${level}_placed.png \
	    openroad -no_init -exit flow/picture.tcl > $(BUILD)/$$level/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/$$level/picture.log; exit 1; }; \
	done

# Design files of the 166 MHz grade for its sign-off runs: the committed
# ones with the NAND-side clocks at 6.024, 12.048 and 24.096 ns. The folder
# stays build/grades whatever BUILD is, since the configurations name it.
GRADE_DESIGNS := build/grades
.PHONY: grade-designs
grade-designs:
	$(PYTHON) scripts/grade_designs.py --grade 166 --out $(GRADE_DESIGNS) design.json designs/$(CHANNEL).json

# Sign-off: both levels rebuilt to GDS with their views, the sign-off
# command's whole runs on each level at the 200 MHz grade and then, on the
# same layouts, at the 166 MHz grade, then the project's own checks (flat
# timing at both grades), the PHY-port timing view and the views' comparison
# on what those runs extracted, and the hand-off folders. Every part runs even when an earlier one fails; the target fails
# when any part does. SIGNOFF_RECORD=--record writes the runs' figures to
# runs/signoff.csv, and SIGNOFF_RELEASE=--release applies the release bars,
# which compare the figures with that record; the two don't go together.
SIGNOFF_JOBS ?= 8
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
SIGNOFF_CONFIGS := $(CHANNEL) $(TOP) $(CHANNEL)_166 $(TOP)_166
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory gds-channel views-channel gds-top views-top grade-designs
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --out $(BUILD)/signoff/$$config -j $(SIGNOFF_JOBS) \
	    $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) > $(BUILD)/signoff_$$config.log 2>&1; \
	  tail -n 30 $(BUILD)/signoff_$$config.log; \
	  tail -n 1 $(BUILD)/signoff_$$config.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	$(MAKE) --no-print-directory -k own-checks flat-timing-166 scan-shift-sim phy-timing-view compare-views \
	  bench-long test-bench-long test-host-room test-train-loop test-read-gaps test-eco-base-history lockstep test-lockstep SCAN_STAGE=final || status=1; \
	$(MAKE) --no-print-directory handoff-files || status=1; \
	exit $$status

# Sign-off of a metal-only ECO: make signoff-eco ECO_BASE=<release commit>
# takes that release's sources from the history, builds its layouts with its
# own Makefile into build/eco/base, and makes the working tree's RTL on them
# with spare cells (scripts/eco.mk). The ECO'd levels then get the same whole
# runs, own checks and hand-off folders as in signoff, all in build/eco, and
# the frozen check holds them to the base, at both grades. A release that was itself an ECO
# is built from its own commit with its own target (release 1.2: git checkout
# e080c62 && make signoff-revision-02).
.PHONY: signoff-eco
signoff-eco:
	$(MAKE) --no-print-directory eco-base
	$(MAKE) --no-print-directory gds-eco-channel views-eco-channel gds-eco-top views-eco-top grade-designs
	@status=0; \
	for run in $(CHANNEL):$(CHANNEL)_eco $(TOP):$(TOP)_eco $(CHANNEL)_166:$(CHANNEL)_eco_166 \
	           $(TOP)_166:$(TOP)_eco_166; do \
	  name=$${run%%:*}; config=$${run#*:}; \
	  signoff run signoff/$$config.toml --out $(ECO)/signoff/$$name -j $(SIGNOFF_JOBS) \
	    -D base=$(ECO_BASE_FOLDER) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) > $(ECO)/signoff_$$name.log 2>&1; \
	  tail -n 30 $(ECO)/signoff_$$name.log; \
	  tail -n 1 $(ECO)/signoff_$$name.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	$(ECO_OWN_MAKE) own-checks scan-shift-sim phy-timing-view compare-views bench-long SCAN_STAGE=final || status=1; \
	$(MAKE) --no-print-directory -k check-spares-eco test-eco-checks test-eco-base || status=1; \
	$(ECO_OWN_MAKE) handoff-files || status=1; \
	exit $$status

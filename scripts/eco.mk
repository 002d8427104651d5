# Metal-only ECO of the working tree's RTL on a released layout; included by
# the Makefile.
#
# ECO_BASE names the release commit whose layouts are the base. Its sources
# are taken from this clone's history into build/eco/base/src and built there
# by that commit's own Makefile into build/eco/base/build. The working tree's
# RTL is synthesized again, scripts/eco_patch.py computes the patch against
# the base's routed netlist, and flow/revision_eco.tcl makes it with the
# base's spare cells in metal. Everything of the ECO goes to build/eco/LEVEL;
# the top's ECO reads the ECO'd channel's abstract, views and GDS from
# build/eco/nfc_channel.
#
# A base that is itself an ECO is built with ECO_BASE_TARGETS set to that
# release's ECO targets, and ECO_BASE_LAYOUTS names the folder under its
# build that holds LEVEL/final.* (eco for release 1.2).

.SECONDEXPANSION:

ECO := $(BUILD)/eco
ECO_LEVELS := $(CHANNEL) $(TOP)

.PHONY: eco-base-sources eco-base metal-eco-channel metal-eco-top views-eco-channel views-eco-top \
	gds-eco-channel gds-eco-top check-spares-eco test-eco-checks test-eco-base test-eco-base-history

# The base
ECO_BASE ?=
ECO_BASE_TARGETS ?= gds-channel views-channel gds-top views-top
ECO_BASE_LAYOUTS ?=
ECO_BASE_SOURCES = $(ECO)/base/src
ECO_BASE_BUILD = $(ECO)/base/build
ECO_BASE_FOLDER = $(ECO_BASE_BUILD)$(if $(ECO_BASE_LAYOUTS),/$(ECO_BASE_LAYOUTS))
ECO_BASE_FILES = $(foreach level,$(ECO_LEVELS),$(addprefix $(ECO_BASE_FOLDER)/$(level)/,\
  final.odb final.def final.v scan_chains.txt)) $(ECO_BASE_FOLDER)/$(CHANNEL)/views/$(CHANNEL).lef

# The sources are archived afresh on every call, so that nothing edited in
# them survives. A build made from another commit is removed first.
eco-base-sources:
	@[ -n '$(ECO_BASE)' ] || { echo "ECO_BASE is not set: name the base's release commit (make signoff-eco ECO_BASE=<commit>)"; exit 1; }
	@commit=$$(git rev-parse --verify --quiet '$(ECO_BASE)^{commit}') || { \
	  echo "ECO_BASE=$(ECO_BASE): no such commit in the history of this clone, which may be shallow. Run git fetch --unshallow and make again."; \
	  exit 1; }; \
	[ "$$(cat $(ECO)/base/commit 2>/dev/null)" = "$$commit" ] || rm -rf $(ECO_BASE_BUILD); \
	rm -rf $(ECO_BASE_SOURCES); \
	mkdir -p $(ECO_BASE_SOURCES); \
	git archive "$$commit" | tar -x -C $(ECO_BASE_SOURCES); \
	echo "$$commit" > $(ECO)/base/commit; \
	echo "ECO base: $(ECO_BASE) ($$commit) in $(ECO_BASE_SOURCES)"

# The base's own make decides what to redo, so it runs on every call. Our
# command line's variables are not passed on as overrides, since one such as
# ECO would replace that commit's own setting.
$(ECO_BASE_FILES): private MAKEOVERRIDES =
$(ECO_BASE_FILES) &: eco-base-sources
	$(MAKE) --no-print-directory -C $(ECO_BASE_SOURCES) BUILD=$(abspath $(ECO_BASE_BUILD)) \
	  THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) $(ECO_BASE_TARGETS)

eco-base: $(ECO_BASE_FILES)

# Resynthesis of the RTL, with the flow's own settings
$(ECO)/%/1_synth.inputs: $$(FILES_$$*) tools/synth.tcl $$(CONSTRAINTS_$$*) FORCE
	$(call update_stamp,$(TOOL_VERSIONS))

$(ECO)/$(CHANNEL)/1_synth.v: $(ECO)/$(CHANNEL)/1_synth.inputs
	$(call run_synthesis,$(CHANNEL),$(ECO)/$(CHANNEL),$(FILES_$(CHANNEL)),$(SDC_$(CHANNEL)),,,)

$(ECO)/$(TOP)/1_synth.v: $(ECO)/$(TOP)/1_synth.inputs
	$(call run_synthesis,$(TOP),$(ECO)/$(TOP),$(FILES_$(TOP)),$(SDC_$(TOP)),,$(BLACKBOXES_$(TOP)),)

# The patch: changed registers against the base's routed netlist, made of
# its spares
ECO_PATCH_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef
ECO_PATCH_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_PATCH_LEFS_$(CHANNEL) = $(ECO_PATCH_LEFS)
ECO_PATCH_LEFS_$(TOP) = $(ECO_PATCH_LEFS) $(ECO_BASE_FOLDER)/$(CHANNEL)/views/$(CHANNEL).lef

$(ECO)/%/patch.inputs: $(ECO_BASE_FOLDER)/%/final.v $(ECO_BASE_FOLDER)/%/final.def $(ECO)/%/1_synth.v \
		scripts/eco_patch.py $$(ECO_PATCH_LEFS_$$*) FORCE
	$(call update_stamp,)

$(ECO)/%/patch.tcl: $(ECO)/%/patch.inputs
	$(PYTHON) scripts/eco_patch.py --base $(ECO_BASE_FOLDER)/$*/final.v --base-def $(ECO_BASE_FOLDER)/$*/final.def \
	  --new $(ECO)/$*/1_synth.v $(addprefix --liberty ,$(ECO_PATCH_LIBS)) \
	  $(addprefix --lef ,$(ECO_PATCH_LEFS_$*)) --out $@ --report $(ECO)/$*/patch.txt

# The ECO stage on the base's final database. It leaves the scan chains as
# they are, so the base's chain report serves the scan shift simulation.
$(ECO)/%/revision_eco.inputs: $(ECO_BASE_FOLDER)/%/final.odb $(ECO)/%/patch.tcl flow/revision_eco.tcl flow/%.tcl \
		$(STAGE_COMMON) $$(CONSTRAINTS_$$*) FORCE
	$(call update_stamp,$(TOOL_VERSIONS))

$(ECO)/$(TOP)/revision_eco.inputs: $(ECO)/$(CHANNEL)/views/$(CHANNEL).lef $(ECO)/$(CHANNEL)/views/$(CHANNEL)_slow.lib

define eco_stage_rule
$(ECO)/$(1)/final.odb $(ECO)/$(1)/final.def $(ECO)/$(1)/final.v \
		$(ECO)/$(1)/final_slow.spef $(ECO)/$(1)/final_typ.spef $(ECO)/$(1)/final_fast.spef &: \
		$(ECO)/$(1)/revision_eco.inputs
	ECO_BASE_DATABASE=$(ECO_BASE_FOLDER)/$(1)/final.odb ECO_PATCH=$(ECO)/$(1)/patch.tcl \
	  $$(call run_layout_in,$(ECO),$(1),flow/revision_eco.tcl,$(ECO)/$(1)/revision_eco.log,$(ROUTE_THREADS))
	@grep -E '^(ECO|Antenna violations|Router markers)' $(ECO)/$(1)/revision_eco.log
	cp $(ECO_BASE_FOLDER)/$(1)/scan_chains.txt $(ECO)/$(1)/scan_chains.txt
	$(PYTHON) scripts/eco_layers.py --base $(ECO_BASE_FOLDER)/$(1)/final.def --eco $(ECO)/$(1)/final.def \
	  --lef $$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  > $(ECO)/$(1)/layers.txt
	@cat $(ECO)/$(1)/layers.txt
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_stage_rule,$(level))))

# Named apart from the top's own ECO stage (make eco-top), which a target of
# the same name here would extend with this stage's prerequisites
metal-eco-channel: $(ECO)/$(CHANNEL)/final.odb
metal-eco-top: $(ECO)/$(TOP)/final.odb

# Views of the ECO'd levels, one corner a session as for the base
define eco_views_rule
$(ECO)/$(1)/views.inputs: $(ECO)/$(1)/final.odb flow/views.tcl flow/common.tcl flow/$(1).tcl \
		$(CONSTRAINTS_$(1)) FORCE
	$$(call update_stamp,$(TOOL_VERSIONS))

$(ECO)/$(1)/views/$(1).lef $(ECO)/$(1)/views/$(1)_slow.lib &: $(ECO)/$(1)/views.inputs
	mkdir -p $(ECO)/$(1)/views
	for corner in slow typ fast; do \
	  $(MAKE) --no-print-directory view-corner VIEW_LEVEL=$(1) CORNER=$$$$corner BUILD=$(ECO) || exit 1; \
	done
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_views_rule,$(level))))

views-eco-channel: $(ECO)/$(CHANNEL)/views/$(CHANNEL).lef
views-eco-top: $(ECO)/$(TOP)/views/$(TOP).lef

# GDS of the ECO'd levels; the top merges the ECO'd channel
ECO_GDS_LEFS_$(CHANNEL) = $(KIT_LEFS)
ECO_GDS_FILES_$(CHANNEL) = $(KIT_GDS)
ECO_GDS_LEFS_$(TOP) = $(KIT_LEFS) $(ECO)/$(CHANNEL)/views/$(CHANNEL).lef
ECO_GDS_FILES_$(TOP) = $(KIT_GDS) $(ECO)/$(CHANNEL)/final.gds

$(ECO)/%/gds.inputs: $(ECO)/%/final.def flow/gds.py $$(ECO_GDS_LEFS_$$*) $$(ECO_GDS_FILES_$$*) FORCE
	$(call update_stamp,$(shell klayout -v))

$(ECO)/%/final.gds: $(ECO)/%/gds.inputs
	$(call merge_gds,$(ECO)/$*,$*,$(ECO_GDS_LEFS_$*),$(ECO_GDS_FILES_$*))

gds-eco-channel: $(ECO)/$(CHANNEL)/final.gds
gds-eco-top: $(ECO)/$(TOP)/final.gds

# The spare check on the ECO'd layouts: the spares that the patch names may
# be wired in, and the table shows what each island has left. The top's check
# reads the channel's abstract from the build folder, here the ECO's.
eco_used_spares = $(shell sed -n 's/^eco_use_spare {\(.*\)}$$/\1/p' $(ECO)/$(1)/patch.tcl)

check-spares-eco: private BUILD = $(ECO)
check-spares-eco: $(ECO)/$(CHANNEL)/final.def $(ECO)/$(TOP)/final.def $(ECO)/$(CHANNEL)/views/$(CHANNEL).lef
	$(call spares_verdict,$(CHANNEL),$(ECO)/$(CHANNEL)/final.def,$(call eco_used_spares,$(CHANNEL)),$(ECO)/spares_$(CHANNEL).log)
	$(call spares_verdict,$(TOP),$(ECO)/$(TOP)/final.def,$(call eco_used_spares,$(TOP)),$(ECO)/spares_$(TOP).log)

# The patch search must fail on a base without spares, and the layer
# comparison on an ECO that moved a cell; both inputs are made from the
# built layouts by the sed lines in tests/cases/eco/
test-eco-checks: $(ECO)/$(CHANNEL)/patch.tcl $(ECO)/$(CHANNEL)/final.def
	mkdir -p $(BUILD)/tests
	sed -f tests/cases/eco/no_spares.sed $(ECO_BASE_FOLDER)/$(CHANNEL)/final.def > $(BUILD)/tests/eco_no_spares.def
	$(call expect_own_failure,eco_patch_without_spares,$(PYTHON) scripts/eco_patch.py \
	  --base $(ECO_BASE_FOLDER)/$(CHANNEL)/final.v --base-def $(BUILD)/tests/eco_no_spares.def \
	  --new $(ECO)/$(CHANNEL)/1_synth.v $(addprefix --liberty ,$(ECO_PATCH_LIBS)) \
	  $(addprefix --lef ,$(ECO_PATCH_LEFS)) --out $(BUILD)/tests/eco_no_spares.tcl \
	  --report $(BUILD)/tests/eco_no_spares.txt,ECO PATCH FAIL: .*no free spare,$(BUILD)/tests/eco_no_spares.log)
	sed -f tests/cases/eco/moved_cell.sed $(ECO)/$(CHANNEL)/final.def > $(BUILD)/tests/eco_moved_cell.def
	$(call expect_own_failure,eco_layers_moved_cell,$(PYTHON) scripts/eco_layers.py \
	  --base $(ECO_BASE_FOLDER)/$(CHANNEL)/final.def --eco $(BUILD)/tests/eco_moved_cell.def,ECO LAYERS FAIL: the cells or their places differ,$(BUILD)/tests/eco_moved_cell.log)

# The base step must stop plainly without a base and on a commit that the
# history lacks, before it touches a folder. Each case has an ECO folder of
# its own, so that a base built for a real ECO stays as it is.
ECO_TESTS = $(BUILD)/tests/eco_base
ECO_MISSING_COMMIT := 0000000000000000000000000000000000000000

test-eco-base:
	rm -rf $(ECO_TESTS)
	$(call expect_own_failure,eco_base_unset,$(MAKE) --no-print-directory eco-base-sources \
	  ECO=$(ECO_TESTS)/unset ECO_BASE=,ECO_BASE is not set,$(ECO_TESTS)/unset.log)
	$(call expect_own_failure,eco_base_missing_commit,$(MAKE) --no-print-directory eco-base-sources \
	  ECO=$(ECO_TESTS)/missing ECO_BASE=$(ECO_MISSING_COMMIT),ECO_BASE=$(ECO_MISSING_COMMIT): no such commit in the history of this clone.*git fetch --unshallow,$(ECO_TESTS)/missing.log)
	@[ ! -e $(ECO_TESTS)/unset/base ] && [ ! -e $(ECO_TESTS)/missing/base ] \
	  || { echo "the base step made a folder for a base it could not take"; exit 1; }

# Release 1.1's sources from the history: its ID is revision 01's, the
# working tree's revision 02's. A clone without that history fails here.
ECO_HISTORY_BASE := 262949c
ECO_HISTORY = $(BUILD)/tests/eco_history

test-eco-base-history:
	rm -rf $(ECO_HISTORY)
	$(MAKE) --no-print-directory eco-base-sources ECO=$(ECO_HISTORY) ECO_BASE=$(ECO_HISTORY_BASE)
	grep -H -E 'BLOCK_ID = 32.h4E46_4301;' $(ECO_HISTORY)/base/src/rtl/nfc_pkg.sv
	grep -H -E 'BLOCK_ID = 32.h4E46_4302;' rtl/nfc_pkg.sv
	@echo "the base's sources are those of $(ECO_HISTORY_BASE) ($$(cat $(ECO_HISTORY)/base/commit))"

# The own checks on the ECO'd layouts run in a make of their own with the
# ECO's folder as its build folder. The ECO's final files are given as old
# (-o), so that no base stage is made there. The spares that the patches use
# are read by the shell when that make starts, since make expands the recipe
# before the patches exist in a clean build.
ECO_FINAL_FILES = $(foreach level,$(ECO_LEVELS),$(addprefix $(ECO)/$(level)/,final.odb final.def final.v \
  final.spef final_slow.spef final_typ.spef final_fast.spef))
ECO_OWN_MAKE = $(MAKE) --no-print-directory -k BUILD=$(ECO) $(addprefix -o ,$(ECO_FINAL_FILES)) \
  SPARES_USED_$(CHANNEL)="$$(sed -n 's/^eco_use_spare {\(.*\)}$$/\1/p' $(ECO)/$(CHANNEL)/patch.tcl | tr '\n' ' ')" \
  SPARES_USED_$(TOP)="$$(sed -n 's/^eco_use_spare {\(.*\)}$$/\1/p' $(ECO)/$(TOP)/patch.tcl | tr '\n' ' ')"

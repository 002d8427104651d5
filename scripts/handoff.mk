# Hand-off: the PHY-port timing view and the folders of signed-off files
# for integration. Included by the Makefile after scripts/own.mk, whose flat
# design settings and failure test it uses.

# Included ahead of the Makefile's own targets, this file keeps the default
# goal as it was.
HANDOFF_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: phy-timing-view test-phy-timing-view handoff handoff-files

# PHY-port timing view, one session a corner, then both corners checked
# against the netlist's ports and written into runs/
PHY_VIEW_OUT ?= $(BUILD)/phy_view
PHY_VIEW_TABLE ?= runs/phy_timing_view.rst

phy-timing-view:
	@mkdir -p $(PHY_VIEW_OUT)
	@status=0; for corner in $(OWN_CORNERS); do \
	  log=$(PHY_VIEW_OUT)/phy_$$corner.log; \
	  if $(call run_own_timing,scripts/phy_timing_view.tcl,$$log,$(call own_environment,$$corner,$(PHY_VIEW_OUT)/$$corner) PHY_VIEW_TSV=$(PHY_VIEW_OUT)/phy_$$corner.tsv); then :; else status=1; fi; \
	  grep -E '^(OWN FAIL|PHY VIEW|reference)' $$log \
	    || { echo "PHY view ($$corner) ended without a verdict"; tail -5 $$log; status=1; }; \
	  grep -q "^PHY VIEW DONE ($$corner)" $$log || status=1; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	tclsh scripts/phy_timing_view.tcl $(PHY_VIEW_OUT)/slow/inputs/$(TOP).v $(PHY_VIEW_OUT)/phy_slow.tsv \
	  $(PHY_VIEW_OUT)/phy_fast.tsv "$$(git rev-parse --short HEAD)" $(PHY_VIEW_TABLE)

# The merge on the tables of tests/cases/phy_view: it passes the complete
# ones and must fail on each bad one.
PHY_VIEW_CASES := tests/cases/phy_view
PHY_VIEW_TESTS := $(PHY_VIEW_OUT)/tests

# $(call phy_view_merge,slow table,fast table)
phy_view_merge = tclsh scripts/phy_timing_view.tcl $(PHY_VIEW_CASES)/ports.v $(1) $(2) test $(PHY_VIEW_TESTS)/view.rst

test-phy-timing-view:
	mkdir -p $(PHY_VIEW_TESTS)
	$(call phy_view_merge,$(PHY_VIEW_CASES)/slow.tsv,$(PHY_VIEW_CASES)/fast.tsv)
	$(call expect_own_failure,truncated_table,$(call phy_view_merge,$(PHY_VIEW_CASES)/slow.tsv,$(PHY_VIEW_CASES)/truncated_fast.tsv),PHY VIEW FAIL: unparsed line,$(PHY_VIEW_TESTS)/truncated_table.log)
	sed '$$d' $(PHY_VIEW_CASES)/fast.tsv > $(PHY_VIEW_TESTS)/no_end_fast.tsv
	$(call expect_own_failure,no_end_line,$(call phy_view_merge,$(PHY_VIEW_CASES)/slow.tsv,$(PHY_VIEW_TESTS)/no_end_fast.tsv),PHY VIEW FAIL: .* ends before its end line,$(PHY_VIEW_TESTS)/no_end_line.log)
	$(call expect_own_failure,missing_pin,$(call phy_view_merge,$(PHY_VIEW_CASES)/missing_pin_slow.tsv,$(PHY_VIEW_CASES)/fast.tsv),PHY VIEW FAIL: no setup row for phy2_dq_in\[0\],$(PHY_VIEW_TESTS)/missing_pin.log)
	$(call expect_own_failure,missing_corner,$(call phy_view_merge,$(PHY_VIEW_CASES)/slow.tsv,$(PHY_VIEW_TESTS)/none.tsv),PHY VIEW FAIL: missing .*the fast corner,$(PHY_VIEW_TESTS)/missing_corner.log)

# Hand-off folders, one a level, each with its MANIFEST.tsv. Both levels are
# assembled even when the first fails; a level with a fault gets no folder.
# Each level carries the constraints of both speed grades, from the sign-off
# runs of each, the 200 MHz grade's first.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS ?= $(CHANNEL) $(TOP)
HANDOFF_SIGNOFF_$(CHANNEL) ?= $(BUILD)/signoff/$(CHANNEL)
HANDOFF_SIGNOFF_$(TOP) ?= $(BUILD)/signoff/$(TOP)
HANDOFF_SIGNOFF_166_$(CHANNEL) ?= $(BUILD)/signoff/$(CHANNEL)_166
HANDOFF_SIGNOFF_166_$(TOP) ?= $(BUILD)/signoff/$(TOP)_166
HANDOFF_TARGET_$(CHANNEL) := channel
HANDOFF_TARGET_$(TOP) := top
HANDOFF_TABLES_$(TOP) = $(OWN_TABLES) $(PHY_VIEW_TABLE) $(VIEW_COMPARE_TABLE)

# $(call handoff_level,level)
handoff_level = tclsh scripts/handoff.tcl $(1) $(HANDOFF_TARGET_$(1)) $(BUILD) \
  "200 $(HANDOFF_SIGNOFF_$(1)) 166 $(HANDOFF_SIGNOFF_166_$(1))" \
  $(HANDOFF)/$(1) "$$(git rev-parse --short HEAD)" $(HANDOFF_TABLES_$(1)) || status=1;

HANDOFF_ASSEMBLY = status=0; $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level))) exit $$status

handoff: views-channel views-top
	@mkdir -p $(HANDOFF)
	@$(HANDOFF_ASSEMBLY)

# The same from the files as they stand, without remaking the views
handoff-files:
	@mkdir -p $(HANDOFF)
	@$(HANDOFF_ASSEMBLY)

.DEFAULT_GOAL := $(HANDOFF_DEFAULT_GOAL)

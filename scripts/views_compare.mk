# Liberty timing views against the timing they stand for: the channel's
# against its own netlist and sign-off parasitics, the top's against flat
# timing. Included by the Makefile after scripts/own.mk, whose flat design
# settings and failure test it uses.

# Included ahead of the Makefile's own targets, this file keeps the default
# goal as it was.
VIEWS_COMPARE_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: compare-views test-compare-views

VIEW_COMPARE_OUT ?= $(BUILD)/view_compare
VIEW_COMPARE_TABLE ?= runs/view_comparison.rst
VIEW_CHANNEL_VIEWS ?= $(BUILD)/$(CHANNEL)/views
VIEW_TOP_VIEWS ?= $(BUILD)/$(TOP)/views
VIEW_CHANNEL_SDC ?= constraints/$(CHANNEL).func.sdc
# The point at which every table is read: 0.0966 ns and 0.0234 pF are indices
# of all the views' tables, so no figure is interpolated.
VIEW_SLEW ?= 0.0966
VIEW_LOAD ?= 0.0234

# $(call view_environment,level,corner,inputs)
view_environment = VIEW_LEVEL=$(1) VIEW_CORNER=$(2) VIEW_SOURCE=$(3) VIEW_SLEW=$(VIEW_SLEW) VIEW_LOAD=$(VIEW_LOAD) \
  VIEW_TSV=$(VIEW_COMPARE_OUT)/$(1)_$(2)_$(3).tsv VIEW_BLOCK_SIGNOFF=$(OWN_BLOCK_SIGNOFF) \
  VIEW_BLOCK_DEF=$(OWN_BLOCK_DEF) VIEW_BLOCK_SDC=$(VIEW_CHANNEL_SDC) \
  VIEW_FLOW_BUILD=$(BUILD) VIEW_FLOW_SDC=constraints/$(1).sdc \
  $(call own_environment,$(2),$(VIEW_COMPARE_OUT)/$(1)_$(2))

# $(call view_merge,output table,view files and measurements in merge order)
view_merge = tclsh scripts/compare_views.tcl $(1) "$$(git rev-parse --short HEAD)" \
  $(OWN_BLOCK_DEF) $(OWN_TOP_DEF) $(VIEW_SLEW) $(VIEW_LOAD) $(2)

VIEW_MERGE_INPUTS = $(foreach level,$(CHANNEL) $(TOP),$(foreach corner,$(OWN_CORNERS), \
  $(if $(filter $(CHANNEL),$(level)),$(VIEW_CHANNEL_VIEWS),$(VIEW_TOP_VIEWS))/$(level)_$(corner).lib \
  $(VIEW_COMPARE_OUT)/$(level)_$(corner)_signoff.tsv $(VIEW_COMPARE_OUT)/$(level)_$(corner)_flow.tsv))

# One session a level, corner and set of inputs (sign-off's, or the flow's
# that the views were written from), each run even when another fails
compare-views:
	@mkdir -p $(VIEW_COMPARE_OUT)
	@status=0; for level in $(CHANNEL) $(TOP); do for corner in $(OWN_CORNERS); do for inputs in signoff flow; do \
	  name=$${level}_$${corner}_$${inputs}; log=$(VIEW_COMPARE_OUT)/$$name.log; rm -f $(VIEW_COMPARE_OUT)/$$name.tsv; \
	  if $(call run_own_timing,scripts/compare_views.tcl,$$log,$(call view_environment,$${level},$${corner},$${inputs})); then :; else status=1; fi; \
	  grep -E '^(OWN FAIL|VIEW COMPARE)' $$log \
	    || { echo "view comparison ($$name) ended without a verdict"; tail -5 $$log; status=1; }; \
	  grep -q "^VIEW COMPARE DONE ($$level $$corner)" $$log || status=1; \
	done; done; done; \
	[ $$status -eq 0 ] || exit 1; \
	$(call view_merge,$(VIEW_COMPARE_TABLE),$(VIEW_MERGE_INPUTS))

# The merge on the bad inputs of tests/cases/view_compare: each must fail
# with its fault. The other slots hold the small good view and measurement,
# which the merge does not reach.
VIEW_COMPARE_CASES := tests/cases/view_compare
VIEW_COMPARE_TESTS := $(VIEW_COMPARE_OUT)/tests

VIEW_CASE_SLOT = $(VIEW_COMPARE_CASES)/channel_slow.lib $(VIEW_COMPARE_CASES)/channel_slow.tsv \
  $(VIEW_COMPARE_CASES)/channel_slow.tsv

# $(call view_case_merge,view,measurement,output table)
view_case_merge = tclsh scripts/compare_views.tcl $(3) test $(VIEW_COMPARE_CASES)/channel_slow.lib \
  $(VIEW_COMPARE_CASES)/channel_slow.lib $(VIEW_SLEW) $(VIEW_LOAD) $(1) $(2) $(VIEW_COMPARE_CASES)/channel_slow.tsv \
  $(VIEW_CASE_SLOT) $(VIEW_CASE_SLOT) $(VIEW_CASE_SLOT)

# $(call view_case,name,view,measurement,expected text)
view_case = $(call expect_own_failure,$(1),$(call view_case_merge,$(2),$(3),$(VIEW_COMPARE_TESTS)/$(1).rst),$(4),$(VIEW_COMPARE_TESTS)/$(1).log)

test-compare-views:
	mkdir -p $(VIEW_COMPARE_TESTS)
	$(call view_case,unparsed_view_line,$(VIEW_COMPARE_CASES)/unparsed_line.lib,$(VIEW_COMPARE_CASES)/channel_slow.tsv,VIEW COMPARE FAIL: unparsed line 8 of $(VIEW_COMPARE_CASES)/unparsed_line.lib)
	$(call view_case,truncated_row,$(VIEW_COMPARE_CASES)/channel_slow.lib,$(VIEW_COMPARE_CASES)/truncated_row.tsv,VIEW COMPARE FAIL: unparsed line in $(VIEW_COMPARE_CASES)/truncated_row.tsv)
	$(call view_case,missing_corner,$(VIEW_COMPARE_CASES)/channel_slow.lib,$(VIEW_COMPARE_CASES)/fast_in_slow.tsv,VIEW COMPARE FAIL: .* holds the fast corner. not slow)
	$(call view_case,missing_file,$(VIEW_COMPARE_CASES)/channel_slow.lib,$(VIEW_COMPARE_TESTS)/none.tsv,VIEW COMPARE FAIL: missing $(VIEW_COMPARE_TESTS)/none.tsv)

.DEFAULT_GOAL := $(VIEWS_COMPARE_DEFAULT_GOAL)

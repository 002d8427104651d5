# How each flow step calls its tool; included by the Makefile.
#
# synthesis: gatesyn
# layout (floorplan, placement, views): laypnr, which runs OpenROAD Tcl
# equivalence: eqcheck

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; \
  $(PNR_TOOL) -version 2>&1 | head -1; $(EQUIVALENCE_TOOL) --version 2>&1 | head -1)

# $(call run_synthesis,top,output folder,files,sdc,parameters,black boxes,extra libraries)
define run_synthesis
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' \
	  SYNTH_PARAMETERS='$(5)' SYNTH_BLACKBOXES='$(6)' SYNTH_EXTRA_LIBS='$(7)' \
	  THREADS=$(THREADS) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(2)/synth.log || true
endef

# $(call run_layout,level,script,log)
define run_layout
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_BUILD_ROOT=$(BUILD) THREADS=$(THREADS) \
	  FLOW_SDC='$(SDC_$(1))' FLOW_CORNER='$(CORNER)' \
	  $(PNR_TOOL) -threads $(THREADS) -no_init -exit $(2) > $(3) 2>&1 \
	  || { tail -40 $(3); exit 1; }
endef

# The same in another build folder, with its own thread count
# $(call run_layout_in,build folder,level,script,log,threads)
define run_layout_in
	FLOW_LEVEL=$(2) FLOW_BUILD=$(1)/$(2) FLOW_BUILD_ROOT=$(1) THREADS=$(5) \
	  FLOW_SDC='$(SDC_$(2))' FLOW_CORNER='$(CORNER)' \
	  $(PNR_TOOL) -threads $(5) -no_init -exit $(3) > $(4) 2>&1 \
	  || { tail -40 $(4); exit 1; }
endef

# $(call run_equivalence,level)
define run_equivalence
	$(PYTHON) tools/eqcheck_job.py --level $(1) --build $(BUILD)/$(1) \
	  --netlist $(BUILD)/$(1)/3_place.v --threads $(THREADS) \
	  --clocks '$(CLOCKS_$(1))' --scan-enable scan_en --scan-outputs scan_out
endef

# $(call run_check,level,def,log)
define run_check
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_BUILD_ROOT=$(BUILD) THREADS=$(THREADS) \
	  CHECK_DEF=$(2) $(PNR_TOOL) -threads $(THREADS) -no_init -exit scripts/check_floorplan.tcl \
	  > $(3) 2>&1 || { grep -E '^CHECK|^Error' $(3); exit 1; }
	grep -E '^check:|^CHECK' $(3)
endef

# The same, as a shell condition that only says whether it passed
define run_check_quiet
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_BUILD_ROOT=$(BUILD) THREADS=$(THREADS) \
	  CHECK_DEF=$(2) $(PNR_TOOL) -threads $(THREADS) -no_init -exit scripts/check_floorplan.tcl \
	  > $(3) 2>&1
endef

# The placement stage on each bad input of tests/cases/flow_checks: it must
# stop with the expected fault.
# $(call expect_flow_fault,level,name,expected text,extra environment)
define expect_flow_fault
	@if FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_BUILD_ROOT=$(BUILD) THREADS=$(THREADS) \
	    FLOW_SDC='$(SDC_$(1))' $(4) $(PNR_TOOL) -threads $(THREADS) -no_init -exit flow/place.tcl \
	    > $(BUILD)/tests/$(2).log 2>&1; then \
	  echo "$(2): the placement stage passed a bad input"; exit 1; \
	fi; \
	grep -q 'CHECK FAIL: .*$(3)' $(BUILD)/tests/$(2).log \
	  || { echo "$(2): stopped without the fault '$(3)'"; tail -5 $(BUILD)/tests/$(2).log; exit 1; }; \
	grep -m 3 'CHECK FAIL' $(BUILD)/tests/$(2).log; echo "$(2): stopped, as it must"
endef

# $(call make_bad_floorplan,level,name)
define make_bad_floorplan
	FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_BUILD_ROOT=$(BUILD) THREADS=$(THREADS) \
	  TEST_OUTPUT=$(BUILD)/tests/$(2).odb $(PNR_TOOL) -threads $(THREADS) -no_init -exit \
	  tests/cases/flow_checks/$(2).tcl > $(BUILD)/tests/$(2)_make.log 2>&1
endef

define run_flow_check_tests
	$(call expect_flow_fault,$(1),unmatched_constraint,matches nothing,FLOW_SDC=tests/cases/flow_checks/unmatched_constraint.sdc)
	$(call expect_flow_fault,$(1),unconstrained_endpoints,unconstrained endpoints,FLOW_SDC=tests/cases/flow_checks/unconstrained_endpoints.sdc)
	$(call make_bad_floorplan,$(1),overlapping_macros)
	$(call expect_flow_fault,$(1),overlapping_macros,overlap,FLOW_FLOORPLAN=$(BUILD)/tests/overlapping_macros.odb)
	$(call make_bad_floorplan,$(1),unconnected_supply)
	$(call expect_flow_fault,$(1),unconnected_supply,unconnected,FLOW_FLOORPLAN=$(BUILD)/tests/unconnected_supply.odb)
endef

# ---------------------------------------------------------------------------
# The project's own checks (scripts/own.mk): flat timing and clock tables in
# the router's timer, the four-state simulation in the simulator

FOUR_STATE_TOOL := poppy
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOUR_STATE_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# $(call run_own_timing,script,log,environment); a shell condition
define run_own_timing
	$(3) $(PNR_TOOL) -threads $(THREADS) -no_init -exit $(1) > $(2) 2>&1
endef

# One run of the bench alone; a shell condition.
# $(call run_bench,file list,log,plusargs)
define run_bench
	$(FOUR_STATE_TOOL) sim -f $(1) $(addprefix -v ,$(FOUR_STATE_MODELS)) \
	  --top ferdinand_nfc_tb --seed 1 --threads $(THREADS) $(3) > $(2) 2>&1
endef

# Four-state run of the bench with the checker beside it as a second top;
# a shell condition.
# $(call run_four_state,file list,log,plusargs)
define run_four_state
	$(FOUR_STATE_TOOL) sim -f $(1) $(addprefix -v ,$(FOUR_STATE_MODELS)) \
	  --top ferdinand_nfc_tb --top nfc_x_check --seed 1 --threads $(THREADS) $(3) > $(2) 2>&1
endef

# One lockstep run: the reference and the working tree's RTL side by side
# under the caller's testbench top; a shell condition.
# $(call run_lockstep,file list,top,log,seed,plusargs)
define run_lockstep
	$(FOUR_STATE_TOOL) sim -f $(1) $(addprefix -v ,$(FOUR_STATE_MODELS)) \
	  --top $(2) --seed $(4) --threads $(THREADS) +seed=$(4) $(5) > $(3) 2>&1
endef

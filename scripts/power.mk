# Workload power by class and by unit, from a level's sign-off runs; included
# by the Makefile. POWER_RUN is the folder of the sign-off runs (one a level,
# as make signoff writes them), POWER_NETLISTS the folder of the judged
# netlists.
POWER_RUN ?= $(BUILD)/signoff
POWER_NETLISTS ?= $(BUILD)
POWER_TABLE = $(PYTHON) scripts/power_table.py

.PHONY: power-tables
power-tables:
	@mkdir -p $(BUILD)/power
	$(POWER_TABLE) --report $(POWER_RUN)/$(CHANNEL)/report.json \
	  --instances $(POWER_RUN)/$(CHANNEL)/power/instances.tsv \
	  --netlist $(POWER_NETLISTS)/$(CHANNEL)/final.v --units scripts/power_units_$(CHANNEL).txt \
	  --title "$(CHANNEL)" > $(BUILD)/power/$(CHANNEL).rst
	$(POWER_TABLE) --report $(POWER_RUN)/$(TOP)/report.json \
	  --instances $(POWER_RUN)/$(TOP)/power/instances.tsv \
	  --netlist $(POWER_NETLISTS)/$(TOP)/final.v --units scripts/power_units_$(TOP).txt \
	  --partition $(CHANNEL)=$(POWER_RUN)/$(CHANNEL)/report.json \
	  --title "$(TOP) with its channels" > $(BUILD)/power/$(TOP).rst
	@cat $(BUILD)/power/$(CHANNEL).rst $(BUILD)/power/$(TOP).rst

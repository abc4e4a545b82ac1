# Clock network power of the final database by part, with each clock gate's
# enable rate, from the power, activity and parasitics of the sign-off run.
# The sign-off run is never started from here.

CLOCK_SIGNOFF ?= build/signoff/$(DESIGN)
CLOCK_SPEF ?= $(CLOCK_SIGNOFF)/parasitics/TT.spef
CLOCK_RUN ?=
CLOCK_TREE := $(BACKEND_REPORTS)/clock_power_tree.tsv
CLOCK_INPUTS := $(CLOCK_SIGNOFF)/power/instances.tsv $(CLOCK_SIGNOFF)/power/clocks.log \
  $(CLOCK_SIGNOFF)/activity/activity.tcl $(CLOCK_SIGNOFF)/report.json $(CLOCK_SPEF) $(CLOCK_SIGNOFF)/layout/final.odb
CLOCK_FAULTS := $(BUILD)/faults/clock_power

clock_power_tables = $(PYTHON) scripts/clock_power.py --tree $(CLOCK_TREE) --instances $(1) \
  --groups $(CLOCK_SIGNOFF)/power/clocks.log --activity $(CLOCK_SIGNOFF)/activity/activity.tcl \
  --report $(CLOCK_SIGNOFF)/report.json --spef $(CLOCK_SPEF) --run '$(CLOCK_RUN)' --text $(2) --csv $(3)

.PHONY: clock-power fault-clock-power

$(CLOCK_INPUTS):
	@echo "FAIL clock_power: $@ is missing, run signoff run $(CONFIG) --only power first"; exit 1

clock-power: $(FLOW_BUILD)/final.odb $(CLOCK_INPUTS)
	@mkdir -p $(FLOW_LOGS) $(BACKEND_REPORTS)
	@rm -f $(CLOCK_TREE) $(BACKEND_REPORTS)/clock_power.txt $(BACKEND_REPORTS)/clock_power_gates.csv
	@cmp -s $(FLOW_BUILD)/final.odb $(CLOCK_SIGNOFF)/layout/final.odb || \
	  { echo "FAIL clock_power: $(CLOCK_SIGNOFF) computed power on a different database from $(FLOW_BUILD)/final.odb"; exit 1; }
	@echo "clock_power: tree of $(FLOW_BUILD)/final.odb"
	@if ! $(FLOW_ENV) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_TREE_TABLE=$(CLOCK_TREE) $(OPENROAD) scripts/clock_power.tcl \
	  > $(FLOW_LOGS)/clock_power.log 2>&1; then \
	  grep -v STA-1212 $(FLOW_LOGS)/clock_power.log | tail -20; \
	  echo "FAIL clock_power: the tree walk stopped, see $(FLOW_LOGS)/clock_power.log"; exit 1; \
	fi
	$(call clock_power_tables,$(CLOCK_SIGNOFF)/power/instances.tsv,$(BACKEND_REPORTS)/clock_power.txt,$(BACKEND_REPORTS)/clock_power_gates.csv)

# A copy of instances.tsv without the row of one of the tree builder's buffers must fail the check.
fault-clock-power:
	@test -s $(CLOCK_TREE) || { echo "FAIL clock_power: $(CLOCK_TREE) is missing, run make clock-power first"; exit 1; }
	rm -rf $(CLOCK_FAULTS) && mkdir -p $(CLOCK_FAULTS)
	$(call clock_power_tables,$(CLOCK_SIGNOFF)/power/instances.tsv,$(CLOCK_FAULTS)/clean.txt,$(CLOCK_FAULTS)/clean.csv) \
	  > $(CLOCK_FAULTS)/clean.log
	grep -q '^PASS clock_power' $(CLOCK_FAULTS)/clean.log
	awk '!removed && /^clkbuf_leaf_/ { removed = 1; next } 1' $(CLOCK_SIGNOFF)/power/instances.tsv > $(CLOCK_FAULTS)/instances.tsv
	! $(call clock_power_tables,$(CLOCK_FAULTS)/instances.tsv,$(CLOCK_FAULTS)/removed.txt,$(CLOCK_FAULTS)/removed.csv) \
	  > $(CLOCK_FAULTS)/removed.log
	grep '^FAIL clock_power: .*no row' $(CLOCK_FAULTS)/removed.log

# hold buffers of the final database by the path each one repairs, and the
# route stage's estimate against extraction for each class
# The inputs are named by absolute path, so that make takes them as plain
# files, never rebuilds a stage for this report and stops with a FAIL line
# when one is missing.
HOLD_INPUTS := $(addprefix $(abspath $(FLOW_BUILD))/,final.odb final.spef route.odb eco_before.spef)
HOLD_THREADS ?= 4
HOLD_ENV = THREADS=$(HOLD_THREADS) HOLD_RUN=$(RUN_NAME) HOLD_CSV=$(BACKEND_REPORTS)/hold_table.csv

# A crash of openroad itself leaves no FAIL line from the script.
hold_session = sh -c '$(OPENROAD) scripts/hold_table.tcl || { echo "FAIL hold_table: openroad exited with status $$?"; exit 1; }'

.PHONY: hold-table fault-hold-table

hold-table: $(BACKEND_REPORTS)/hold_table.txt

$(HOLD_INPUTS):
	@echo "FAIL hold_table: $@ is missing"; exit 1

$(BACKEND_REPORTS)/hold_table.txt $(BACKEND_REPORTS)/hold_table.csv &: $(HOLD_INPUTS) scripts/hold_table.tcl scripts/open_corners.tcl
	$(call flow_run,hold_table,HOLD_PART=buffers STAGE_ODB=final.odb STAGE_SPEF=$(FLOW_BUILD)/final.spef $(HOLD_ENV) \
	  HOLD_TEXT=$(BACKEND_REPORTS)/hold_table_buffers.txt $(hold_session))
	$(call flow_run,hold_table_estimate,HOLD_PART=estimate STAGE_ODB=route.odb STAGE_SPEF=$(FLOW_BUILD)/eco_before.spef $(HOLD_ENV) \
	  HOLD_TEXT=$(BACKEND_REPORTS)/hold_table_estimate.txt $(hold_session))
	cat $(BACKEND_REPORTS)/hold_table_buffers.txt $(BACKEND_REPORTS)/hold_table_estimate.txt > $(BACKEND_REPORTS)/hold_table.txt
	cat $(BACKEND_REPORTS)/hold_table.txt

# The table of the clean database comes first. The bad input is the final
# database without its SPEF, which must stop the first session.
fault-hold-table: $(BACKEND_REPORTS)/hold_table.txt
	mkdir -p $(BUILD)/faults
	! $(FLOW_ENV) $(HOLD_ENV) HOLD_PART=buffers STAGE_ODB=final.odb STAGE_SPEF=$(BUILD)/faults/missing.spef \
	  HOLD_CSV=$(BUILD)/faults/hold_table.csv HOLD_TEXT=$(BUILD)/faults/hold_table.txt \
	  $(OPENROAD) scripts/hold_table.tcl > $(BUILD)/faults/hold_table.log
	grep '^FAIL hold_table: .*missing.spef is missing' $(BUILD)/faults/hold_table.log

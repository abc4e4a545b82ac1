# trial integration of the hand-off views
# It reads only the views folder and the kit, so that it never rebuilds a
# flow stage.
TRIAL := $(FLOW_BUILD)/trial
TRIAL_VIEWS := $(FLOW_BUILD)/views
TRIAL_KEEPOUT_X ?= 0
TRIAL_KEEPOUT_Y ?= 0
TRIAL_THREADS ?= $(if $(filter-out 1 2 3 4 5 6 7 8,$(THREADS)),8,$(THREADS))
TRIAL_ENV := BUILD_DIR=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) THREADS=$(TRIAL_THREADS) \
  TRIAL_KEEPOUT_X=$(TRIAL_KEEPOUT_X) TRIAL_KEEPOUT_Y=$(TRIAL_KEEPOUT_Y)
TRIAL_KIT := $(FLOW_HOME)/platforms/asap7

.PHONY: trial-top
trial-top:
	@for view in dclf.lef final.gds; do \
	  if [ ! -s $(TRIAL_VIEWS)/$$view ]; then echo "FAIL trial_views: $(TRIAL_VIEWS)/$$view is missing, build the views first"; exit 1; fi; \
	done
	rm -rf $(TRIAL) && mkdir -p $(TRIAL)
	@start=$$(date +%s); status=0; \
	echo "trial: top with keep-out $(TRIAL_KEEPOUT_X) by $(TRIAL_KEEPOUT_Y) um, $(TRIAL_THREADS) threads"; \
	if ! $(TRIAL_ENV) $(OPENROAD) flow/trial.tcl > $(TRIAL)/trial.log 2>&1; then \
	  tail -20 $(TRIAL)/trial.log; echo "FAIL trial_route: the top did not build, see $(TRIAL)/trial.log"; exit 1; fi; \
	grep '^trial:' $(TRIAL)/trial.log; \
	TRIAL_DIR=$(TRIAL) $(TRIAL_ENV) $(OPENROAD) scripts/check_trial.tcl > $(TRIAL)/check.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) ' $(TRIAL)/check.log || { tail -5 $(TRIAL)/check.log; echo "FAIL trial_outline: no result, see $(TRIAL)/check.log"; status=1; }; \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TRIAL_KIT)/KLayout/asap7.lyt --output $(TRIAL)/klayout.lyt \
	  --lef-files $(TRIAL_KIT)/lef/asap7_tech_1x_201209.lef $(TRIAL_KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(abspath $(TRIAL_VIEWS))/dclf.lef \
	  --reference-dir $(TRIAL) > $(TRIAL)/merge.log 2>&1 \
	&& GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=dclf_trial -rd in_def=$(TRIAL)/trial.def \
	  -rd in_files="$(TRIAL_KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(TRIAL_VIEWS)/final.gds" -rd seal_file= \
	  -rd out_file=$(TRIAL)/trial.gds -rd tech_file=$(TRIAL)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(TRIAL)/merge.log 2>&1 \
	|| { tail -5 $(TRIAL)/merge.log; echo "FAIL trial_drc: the merged layout was not written, see $(TRIAL)/merge.log"; exit 1; }; \
	$$PYTHON_EXE scripts/trial_drc.py $(TRIAL)/trial.gds $(TRIAL)/drc --deck $(TRIAL_KIT)/drc/asap7.lydrc \
	  --lef $(TRIAL_VIEWS)/dclf.lef --threads $(TRIAL_THREADS) > $(TRIAL)/drc.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) ' $(TRIAL)/drc.log || { tail -5 $(TRIAL)/drc.log; echo "FAIL trial_drc: no result, see $(TRIAL)/drc.log"; status=1; }; \
	$$PYTHON_EXE scripts/trial_connect.py $(TRIAL)/trial.gds $(TRIAL)/trial.def --lef $(TRIAL_VIEWS)/dclf.lef \
	  --tech $(TRIAL)/klayout.lyt > $(TRIAL)/connect.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) ' $(TRIAL)/connect.log || { tail -5 $(TRIAL)/connect.log; echo "FAIL trial_connect: no result, see $(TRIAL)/connect.log"; status=1; }; \
	echo "trial: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Each fault target damages a copy of the last trial's output and expects the
# check's FAIL line, after the clean copy has passed. The DRC faults check the
# one tile around the damage.
TRIAL_FAULTS := $(TRIAL)/faults
TRIAL_FAULT_WINDOW := 189.9,144.3,190.1,144.4

.PHONY: fault-trial-outline fault-trial-drc fault-trial-connect
fault-trial-outline:
	rm -rf $(TRIAL_FAULTS)/inside && mkdir -p $(TRIAL_FAULTS)
	TRIAL_DIR=$(TRIAL) TRIAL_FAULT=$(TRIAL_FAULTS)/inside $(OPENROAD) tests/faults/trial_inside.tcl > $(TRIAL_FAULTS)/inside.log 2>&1
	TRIAL_DIR=$(TRIAL) $(TRIAL_ENV) $(OPENROAD) scripts/check_trial.tcl > $(TRIAL_FAULTS)/outline_clean.log 2>&1 || true
	grep -q '^PASS trial_outline' $(TRIAL_FAULTS)/outline_clean.log
	grep -q '^PASS trial_route' $(TRIAL_FAULTS)/outline_clean.log
	! TRIAL_DIR=$(TRIAL_FAULTS)/inside $(TRIAL_ENV) $(OPENROAD) scripts/check_trial.tcl > $(TRIAL_FAULTS)/outline_bad.log 2>&1
	grep '^FAIL trial_route: 1 markers' $(TRIAL_FAULTS)/outline_bad.log
	grep '^FAIL trial_outline: .*VSS special shape' $(TRIAL_FAULTS)/outline_bad.log

fault-trial-drc:
	rm -rf $(TRIAL_FAULTS)/drc_clean $(TRIAL_FAULTS)/drc_bad && mkdir -p $(TRIAL_FAULTS)
	$$PYTHON_EXE tests/faults/trial_gds_wire.py $(TRIAL)/trial.gds $(TRIAL_FAULTS)/trial.gds
	$$PYTHON_EXE scripts/trial_drc.py $(TRIAL)/trial.gds $(TRIAL_FAULTS)/drc_clean --deck $(TRIAL_KIT)/drc/asap7.lydrc \
	  --lef $(TRIAL_VIEWS)/dclf.lef --threads $(TRIAL_THREADS) --window $(TRIAL_FAULT_WINDOW) > $(TRIAL_FAULTS)/drc_clean.log || true
	grep -q '^PASS trial_drc' $(TRIAL_FAULTS)/drc_clean.log
	! $$PYTHON_EXE scripts/trial_drc.py $(TRIAL_FAULTS)/trial.gds $(TRIAL_FAULTS)/drc_bad --deck $(TRIAL_KIT)/drc/asap7.lydrc \
	  --lef $(TRIAL_VIEWS)/dclf.lef --threads $(TRIAL_THREADS) --window $(TRIAL_FAULT_WINDOW) > $(TRIAL_FAULTS)/drc_bad.log
	grep '^FAIL trial_drc: .*M4.S.1' $(TRIAL_FAULTS)/drc_bad.log

# the block's drawn pin copies taken off in the merged layout, as in release
# 2.0's stream
fault-trial-connect:
	rm -rf $(TRIAL_FAULTS)/connect_bad.log && mkdir -p $(TRIAL_FAULTS)
	$$PYTHON_EXE tests/faults/pin_metal_strip.py $(TRIAL)/trial.gds $(TRIAL_FAULTS)/pins_undrawn.gds \
	  --tech $(TRIAL_KIT)/KLayout/asap7.lyt
	grep -q '^PASS trial_connect' $(TRIAL)/connect.log
	! $$PYTHON_EXE scripts/trial_connect.py $(TRIAL_FAULTS)/pins_undrawn.gds $(TRIAL)/trial.def --lef $(TRIAL_VIEWS)/dclf.lef \
	  --tech $(TRIAL)/klayout.lyt > $(TRIAL_FAULTS)/connect_bad.log 2>&1
	grep '^FAIL trial_connect: 281 of 281 pins: .*272 top nets that do not reach the block' $(TRIAL_FAULTS)/connect_bad.log

# Release 1.2: predictor selections 6 and 7 as an ECO on release 1.1's final
# database. The patches in eco/ are applied to a copy of the sources in the
# ECO's own build folder, so that release 1.1's files and build stay as they
# are.

ECO_BUILD := build/dclf_eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/dclf_eco.toml
ECO_SOURCE_FILES := $(FILES) tb/dclf_tb.sv doc/interface.rst $(wildcard model/*.py)
ECO_FILES = $(addprefix $(ECO_SOURCE)/,$(FILES))

.PHONY: eco-source eco-cases eco-synth eco-bench

eco-source: $(ECO_SOURCE)/applied
eco-cases: $(ECO_BUILD)/cases/workload.in
eco-synth: $(ECO_SOURCE)/applied
	$(MAKE) --no-print-directory flow-synth FLOW_BUILD=$(ECO_BUILD) FLOW_FILES="$(ECO_FILES)"

# patched copy
$(ECO_BUILD)/stamps/source: $(ECO_SOURCE_FILES) $(ECO_PATCHES) FORCE
	$(call flow_stamp)

$(ECO_SOURCE)/applied: $(ECO_BUILD)/stamps/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_SOURCE_FILES) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch; done
	touch $@

# The patched RTL is synthesized by the frozen synthesis script, under
# flow.mk's rules with the ECO's build folder and files.

# regenerated cases
$(ECO_BUILD)/cases/workload.in: $(ECO_SOURCE)/applied
	rm -rf $(ECO_BUILD)/cases
	mkdir -p $(ECO_BUILD)/cases
	$(PYTHON) $(ECO_SOURCE)/model/gen_cases.py $(ECO_BUILD)/cases

eco-bench: eco-cases
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_bench -j $(THREADS)

# worst setup paths into each lane's result and row head registers at SS
.PHONY: loop-slack eco-loop-slack eco-fault-views eco-trial-top eco-route-trial
RUN_NAME ?=
loop-slack: $(FLOW_LIBS)
	$(call flow_run,loop_slack,LOOP_RUN=$(RUN_NAME) LOOP_ODB=$(FLOW_BUILD)/final.odb LOOP_SPEF=$(FLOW_BUILD)/final.spef \
	  LOOP_REPORT=$(FLOW_BUILD)/reports/loop_slack.txt $(OPENROAD) eco/loop_slack.tcl)
	grep 'least loop slack' $(FLOW_LOGS)/loop_slack.log

eco-loop-slack:
	$(MAKE) loop-slack $(ECO_AS_BUILD)

eco-fault-views:
	$(MAKE) -k fault-views $(ECO_AS_BUILD)

eco-trial-top:
	$(MAKE) trial-top $(ECO_AS_BUILD)

# the route step on a stand-in patch of buffers ahead of the lanes' result
# registers, on release 1.1's final database, in a folder of its own
ECO_TRIAL := build/dclf_eco_trial
eco-route-trial: $(FLOW_BUILD)/final.odb
	rm -rf $(ECO_TRIAL) && mkdir -p $(ECO_TRIAL)/logs $(ECO_TRIAL)/reports
	ln -s $(abspath $(FLOW_BUILD)/lib) $(ECO_TRIAL)/lib
	BUILD_DIR=$(FLOW_BUILD) ECO_BUILD=$(ECO_TRIAL) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) eco/route_trial.tcl > $(ECO_TRIAL)/logs/route_trial.log 2>&1
	ECO_BUILD=$(ECO_TRIAL) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) SDC_FUNC=$(SDC_FUNC) \
	  $(OPENROAD) eco/route.tcl > $(ECO_TRIAL)/logs/route.log 2>&1 || { tail -20 $(ECO_TRIAL)/logs/route.log; exit 1; }
	cat $(ECO_TRIAL)/reports/eco_route.txt

# ECO stages on release 1.1's final database
# A make call that takes the ECO's folder as its build folder, for the views
# and checks, reads the ECO's final files as they stand and leaves out these
# rules, whose names would meet the backend's.
ECO_FINAL := $(addprefix $(ECO_BUILD)/,final.odb final.def final.v final.spef final.gds final.png)
ECO_AS_BUILD := BUILD=$(ECO_BUILD) FLOW_BUILD=$(ECO_BUILD) $(addprefix -o ,$(ECO_FINAL))

ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports

ifneq ($(FLOW_BUILD),$(ECO_BUILD))
ECO_LIBS := $(patsubst $(FLOW_BUILD)/lib/%,$(ECO_BUILD)/lib/%,$(FLOW_LIBS))
ECO_ENV := BUILD_DIR=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD) SDC_FUNC=$(SDC_FUNC) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME)

.PHONY: eco-delta eco-netlist eco-place eco-route eco-timing eco-finish eco-flow

eco-delta: $(ECO_BUILD)/lane_delta_cells.tcl
eco-netlist: $(ECO_BUILD)/eco_netlist.odb
eco-place: $(ECO_BUILD)/eco_place.odb
eco-route: $(ECO_BUILD)/eco_route.odb
eco-timing: $(ECO_BUILD)/final.odb
eco-finish: $(ECO_BUILD)/final.gds
eco-flow: eco-finish

$(ECO_BUILD)/lib/%.lib: $(LIB_SOURCE)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(ECO_BUILD)/lib/%.lib: $(LIB_SOURCE)/%.lib
	@mkdir -p $(@D)
	cp $< $@

define eco_run
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "eco: $(1)"
	@start=$$(date +%s); \
	if $(ECO_ENV) $(2) > $(ECO_LOGS)/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_REPORTS)/runtime.txt; \
	else \
	  grep -v STA-1212 $(ECO_LOGS)/$(1).log | tail -30; echo "eco: $(1) failed, see $(ECO_LOGS)/$(1).log"; exit 1; \
	fi
endef

# the lane's delta, mapped to the kit's cells
$(ECO_BUILD)/stamps/delta: eco/lane_delta.sv eco/lane_delta.tcl eco/delta_cells.py flow/settings.tcl $(ECO_LIBS) FORCE
	$(call flow_stamp)

$(ECO_BUILD)/lane_delta_cells.tcl: $(ECO_BUILD)/stamps/delta
	$(call eco_run,delta,yosys -c eco/lane_delta.tcl)
	$(PYTHON) eco/delta_cells.py $(ECO_BUILD)/lane_delta.json $@ | tee -a $(ECO_LOGS)/delta.log

# netlist delta on the final database of release 1.1
$(ECO_BUILD)/stamps/netlist: $(FLOW_BUILD)/final.odb $(ECO_BUILD)/lane_delta_cells.tcl eco/netlist.tcl flow/settings.tcl FORCE
	$(call flow_stamp)

$(ECO_BUILD)/eco_netlist.odb $(ECO_BUILD)/eco_nets.txt &: $(ECO_BUILD)/stamps/netlist
	$(call eco_run,netlist,BASE_ODB=$(FLOW_BUILD)/final.odb DELTA_CELLS=$(ECO_BUILD)/lane_delta_cells.tcl $(OPENROAD) eco/netlist.tcl)

# placement of the new cells with every other cell locked
$(ECO_BUILD)/stamps/place: $(ECO_BUILD)/eco_netlist.odb $(ECO_BUILD)/eco_nets.txt eco/place.tcl flow/settings.tcl FORCE
	$(call flow_stamp)

$(ECO_BUILD)/eco_place.odb: $(ECO_BUILD)/stamps/place
	$(call eco_run,place,$(OPENROAD) eco/place.tcl)

# routing of the changed nets with every other net's wiring held
$(ECO_BUILD)/stamps/route: $(ECO_BUILD)/eco_place.odb $(ECO_BUILD)/eco_nets.txt eco/route.tcl eco/route_held.tcl eco/route_check.tcl eco/compare_def.py flow/settings.tcl FORCE
	$(call flow_stamp)

$(ECO_BUILD)/eco_route.odb $(ECO_BUILD)/eco_route.def $(ECO_BUILD)/eco_route.spef &: $(ECO_BUILD)/stamps/route
	$(call eco_run,route,$(OPENROAD) eco/route.tcl)

# threshold-voltage swaps on the slowest setup paths, which keep every wire
$(ECO_BUILD)/stamps/timing: $(ECO_BUILD)/eco_route.odb $(ECO_BUILD)/eco_route.spef eco/timing.tcl $(BACKEND_COMMON) FORCE
	$(call flow_stamp)

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def &: $(ECO_BUILD)/stamps/timing
	$(call eco_run,timing,$(OPENROAD) eco/timing.tcl)

# netlist, GDS, picture and extraction
$(ECO_BUILD)/stamps/finish: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def eco/finish.tcl scripts/layout_picture.py $(BACKEND_COMMON) FORCE
	$(call flow_stamp)

$(ECO_BUILD)/final.v $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.spef $(ECO_BUILD)/final.png &: $(ECO_BUILD)/stamps/finish
	$(call eco_run,finish,$(OPENROAD) eco/finish.tcl)

endif

# the ECO's own checks and views, on its final database
.PHONY: eco-checks eco-views eco-signoff

eco-checks:
	status=0; \
	$(MAKE) -k check-floorplan check-final scan-shift-sim $(ECO_AS_BUILD) \
	  PLACED_ODB=$(ECO_BUILD)/final.odb FLOORPLAN_ODB=$(FLOW_BUILD)/floorplan.odb || status=1; \
	tclsh scripts/four_state_sim.tcl -sources $(ECO_SOURCE) $(ECO_BUILD)/four_state_sim 2>&1 \
	  | tee $(ECO_REPORTS)/four_state_sim.txt || status=1; \
	tclsh scripts/four_state_sim.tcl -netlist $(ECO_BUILD)/synth.v $(ECO_BUILD)/four_state_netlist 2>&1 \
	  | tee $(ECO_REPORTS)/four_state_netlist.txt || status=1; \
	exit $$status

eco-views:
	$(MAKE) -k views check-views $(ECO_BUILD)/reports/final_clock.txt $(ECO_AS_BUILD)
	cp $(ECO_SOURCE)/model/dclf_model.py $(ECO_BUILD)/views/

# Sign-off of the ECO, with its views beside it, then its own checks. The
# checks run even when the sign-off run fails, and the target fails if any
# part does.
eco-signoff: eco-synth eco-flow eco-cases
	status=0; \
	$(MAKE) eco-views > $(ECO_LOGS)/views_all.log 2>&1 & views=$$!; \
	signoff run $(ECO_CONFIG) --out build/signoff/dclf_eco -j $(THREADS) || status=1; \
	if wait $$views; then echo "eco views: built and checked, see $(ECO_LOGS)/views_all.log"; \
	else tail -30 $(ECO_LOGS)/views_all.log; echo "eco views: failed, see $(ECO_LOGS)/views_all.log"; status=1; fi; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

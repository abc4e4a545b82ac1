FLOORPLAN_ODB ?= $(BUILD)/floorplan.odb
PLACED_ODB ?= $(BUILD)/place.odb
FAULTS := $(BUILD)/faults

.PHONY: check-floorplan check-final scan-shift-sim four-state-sim four-state-netlist faults
.PHONY: fault-macro-off-edge fault-signal-layers fault-scan-link fault-valid-reset fault-input-ready fault-sram-lead fault-sram-lead-slow fault-hold-load

# own checks of the placed design, the scan chains and the reset
# Each check also writes its output to the reports folder, named after the
# database that it read where that can be the placed or the final one.
OWN_REPORTS := $(BUILD)/reports
PLACED_NAME = $(basename $(notdir $(PLACED_ODB)))

check-floorplan:
	@mkdir -p $(OWN_REPORTS)
	FLOORPLAN_ODB=$(FLOORPLAN_ODB) PLACED_ODB=$(PLACED_ODB) FLOW_SETTINGS=flow/settings.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(OWN_REPORTS)/check_floorplan_$(PLACED_NAME).txt

# own checks of the routed design: Vt mix, hold buffers, SRAM clock lead, clock slew
FINAL_STAGE ?= final.odb
FINAL_SPEF ?= $(BUILD)/final.spef

check-final:
	@mkdir -p $(OWN_REPORTS)
	$(FLOW_ENV) STAGE_ODB=$(FINAL_STAGE) STAGE_SPEF=$(FINAL_SPEF) openroad -exit -no_init scripts/check_final.tcl 2>&1 \
	  | tee $(OWN_REPORTS)/check_final.txt

scan-shift-sim:
	@mkdir -p $(OWN_REPORTS)
	tclsh scripts/scan_shift_sim.tcl $(PLACED_ODB) $(BUILD)/scan_shift_sim 2>&1 | tee $(OWN_REPORTS)/scan_shift_sim_$(PLACED_NAME).txt

four-state-sim:
	@mkdir -p $(OWN_REPORTS)
	tclsh scripts/four_state_sim.tcl $(BUILD)/four_state_sim 2>&1 | tee $(OWN_REPORTS)/four_state_sim.txt

four-state-netlist:
	@mkdir -p $(OWN_REPORTS)
	tclsh scripts/four_state_sim.tcl -netlist $(BUILD)/synth.v $(BUILD)/four_state_netlist 2>&1 | tee $(OWN_REPORTS)/four_state_netlist.txt

# the final GDS's pin metal, on copies with every drawn pin copy taken off
# (release 2.0's stream) and with one pin's own wire taken off
FINAL_TECH := $(BUILD)/klayout.lyt
.PHONY: fault-pin-metal
fault-pin-metal:
	mkdir -p $(FAULTS)
	$$PYTHON_EXE scripts/check_pin_metal.py $(BUILD)/final.gds --tech $(FINAL_TECH) --def $(BUILD)/final.def \
	  > $(FAULTS)/pin_metal_clean.log 2>&1 || true
	grep -q '^PASS pin_metal' $(FAULTS)/pin_metal_clean.log
	$$PYTHON_EXE tests/faults/pin_metal_strip.py $(BUILD)/final.gds $(FAULTS)/pins_undrawn.gds \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	! $$PYTHON_EXE scripts/check_pin_metal.py $(FAULTS)/pins_undrawn.gds --tech $(FINAL_TECH) --def $(BUILD)/final.def \
	  > $(FAULTS)/pin_metal_undrawn.log 2>&1
	grep '^FAIL pin_metal: .*is not drawn over its whole shape' $(FAULTS)/pin_metal_undrawn.log
	$$PYTHON_EXE tests/faults/pin_metal_strip.py $(BUILD)/final.gds $(FAULTS)/pin_unjoined.gds \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --cut 'm_axis_tdata[9]'
	! $$PYTHON_EXE scripts/check_pin_metal.py $(FAULTS)/pin_unjoined.gds --tech $(FINAL_TECH) --def $(BUILD)/final.def \
	  > $(FAULTS)/pin_metal_unjoined.log 2>&1
	grep '^FAIL pin_metal: m_axis_tdata\[9\] on M4 .* is drawn but not joined' $(FAULTS)/pin_metal_unjoined.log

# Each fault target passes when the check passes the item on the clean input and fails it on the damaged copy.
faults: fault-macro-off-edge fault-signal-layers fault-scan-link fault-valid-reset fault-input-ready fault-sram-lead fault-sram-lead-slow fault-hold-load fault-views fault-pin-metal

fault-macro-off-edge:
	mkdir -p $(FAULTS)
	FLOORPLAN_ODB=$(FLOORPLAN_ODB) PLACED_ODB=$(PLACED_ODB) FLOW_SETTINGS=flow/settings.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(FAULTS)/macro_clean.log || true
	grep -q '^PASS macro_edges' $(FAULTS)/macro_clean.log
	ODB_IN=$(PLACED_ODB) ODB_OUT=$(FAULTS)/macro_off_edge.odb openroad -exit -no_init tests/faults/macro_off_edge.tcl
	! FLOORPLAN_ODB=$(FLOORPLAN_ODB) PLACED_ODB=$(FAULTS)/macro_off_edge.odb FLOW_SETTINGS=flow/settings.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(FAULTS)/macro_off_edge.log
	grep '^FAIL macro_edges: .*north edge expected' $(FAULTS)/macro_off_edge.log

fault-signal-layers:
	rm -rf $(FAULTS)/signal_layers && mkdir -p $(FAULTS)/signal_layers/flow/constraints
	cp flow/settings.tcl $(FAULTS)/signal_layers/flow/
	cp flow/constraints/clock_period.tcl $(FAULTS)/signal_layers/flow/constraints/
	cd $(FAULTS)/signal_layers && patch -s -p1 < $(CURDIR)/tests/faults/signal_layers_m8.patch
	FLOORPLAN_ODB=$(FLOORPLAN_ODB) PLACED_ODB=$(PLACED_ODB) FLOW_SETTINGS=flow/settings.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(FAULTS)/signal_layers_clean.log || true
	grep -q '^PASS routing_layers' $(FAULTS)/signal_layers_clean.log
	! FLOORPLAN_ODB=$(FLOORPLAN_ODB) PLACED_ODB=$(PLACED_ODB) FLOW_SETTINGS=$(FAULTS)/signal_layers/flow/settings.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(FAULTS)/signal_layers.log
	grep '^FAIL routing_layers: signal layers M2-M8' $(FAULTS)/signal_layers.log

fault-scan-link:
	mkdir -p $(FAULTS)
	tclsh scripts/scan_shift_sim.tcl $(PLACED_ODB) $(FAULTS)/scan_clean > $(FAULTS)/scan_clean.log
	tclsh tests/faults/cut_scan_link.tcl $(FAULTS)/scan_clean/dclf.v $(FAULTS)/scan_cut.v
	! tclsh scripts/scan_shift_sim.tcl $(FAULTS)/scan_cut.v $(FAULTS)/scan_cut $(FAULTS)/scan_clean/dclf_scan.json > $(FAULTS)/scan_cut.log
	grep '^FAIL chain' $(FAULTS)/scan_cut.log

fault-valid-reset:
	rm -rf $(FAULTS)/valid_reset && mkdir -p $(FAULTS)/valid_reset/rtl
	cp rtl/axis_output.sv $(FAULTS)/valid_reset/rtl/
	cd $(FAULTS)/valid_reset && patch -s -p1 < $(CURDIR)/tests/faults/valid_without_reset.patch
	tclsh scripts/four_state_sim.tcl $(FAULTS)/four_state_clean > $(FAULTS)/four_state_clean.log || true
	grep -q '^PASS reset_ports' $(FAULTS)/four_state_clean.log
	! tclsh scripts/four_state_sim.tcl -sources $(FAULTS)/valid_reset $(FAULTS)/four_state_bad > $(FAULTS)/four_state_bad.log
	grep '^FAIL reset_ports: .*m_axis_tvalid x' $(FAULTS)/four_state_bad.log

# the testbench's throughput bound: thru8 on the RTL, and on a copy whose
# input buffer lowers s_axis_tready once it holds one beat
fault-input-ready:
	rm -rf $(FAULTS)/input_ready && mkdir -p $(FAULTS)/input_ready/rtl
	cp rtl/axis_input.sv $(FAULTS)/input_ready/rtl/
	cd $(FAULTS)/input_ready && patch -s -p1 < $(CURDIR)/tests/faults/input_ready_one_beat.patch
	scripts/bench_run.sh $(FAULTS)/thru8_clean +test=thru8 > $(FAULTS)/thru8_clean.log 2>&1 || true
	grep -q '^bench_run: +test=thru8 passed' $(FAULTS)/thru8_clean.log
	! scripts/bench_run.sh $(FAULTS)/thru8_bad -sources $(FAULTS)/input_ready +test=thru8 > $(FAULTS)/thru8_bad.log 2>&1
	grep '^ERROR .*throughput [0-9.]* cycles per position .*cycles_per_position_8x8.*over the bound of 1.0' $(FAULTS)/thru8_bad.log

fault-sram-lead:
	mkdir -p $(FAULTS)
	$(FLOW_ENV) STAGE_ODB=$(FINAL_STAGE) STAGE_SPEF= openroad -exit -no_init scripts/check_final.tcl > $(FAULTS)/sram_lead_clean.log || true
	grep -q '^PASS sram_lead' $(FAULTS)/sram_lead_clean.log
	ODB_IN=$(BUILD)/$(FINAL_STAGE) ODB_OUT=$(FAULTS)/sram_on_leaf.odb openroad -exit -no_init tests/faults/sram_on_leaf.tcl
	! $(FLOW_ENV) STAGE_ODB=faults/sram_on_leaf.odb STAGE_SPEF= openroad -exit -no_init scripts/check_final.tcl > $(FAULTS)/sram_on_leaf.log
	grep '^FAIL sram_lead: .*short: ' $(FAULTS)/sram_on_leaf.log

fault-sram-lead-slow:
	mkdir -p $(FAULTS)
	$(FLOW_ENV) STAGE_ODB=$(FINAL_STAGE) STAGE_SPEF= openroad -exit -no_init scripts/check_final.tcl > $(FAULTS)/sram_lead_slow_clean.log || true
	grep -q '^PASS sram_lead_slow' $(FAULTS)/sram_lead_slow_clean.log
	ODB_IN=$(BUILD)/$(FINAL_STAGE) ODB_OUT=$(FAULTS)/sram_lead_late.odb openroad -exit -no_init tests/faults/sram_lead_late.tcl
	! $(FLOW_ENV) STAGE_ODB=faults/sram_lead_late.odb STAGE_SPEF= openroad -exit -no_init scripts/check_final.tcl > $(FAULTS)/sram_lead_late.log
	grep '^FAIL sram_lead_slow: .*long: ' $(FAULTS)/sram_lead_late.log

fault-hold-load:
	mkdir -p $(FAULTS)
	$(FLOW_ENV) STAGE_ODB=$(FINAL_STAGE) STAGE_SPEF= openroad -exit -no_init scripts/check_final.tcl > $(FAULTS)/hold_load_clean.log || true
	grep -q '^PASS hold_buffer_loads' $(FAULTS)/hold_load_clean.log
	ODB_IN=$(BUILD)/$(FINAL_STAGE) ODB_OUT=$(FAULTS)/hold_without_load.odb openroad -exit -no_init tests/faults/hold_without_load.tcl
	! $(FLOW_ENV) STAGE_ODB=faults/hold_without_load.odb STAGE_SPEF= openroad -exit -no_init scripts/check_final.tcl > $(FAULTS)/hold_without_load.log
	grep '^FAIL hold_buffer_loads: 1 of ' $(FAULTS)/hold_without_load.log

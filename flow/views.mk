# hand-off views: abstract, late and early Liberty at SS and FF, the scan
# netlist, the parasitics, the GDS and a stand-alone SDC for each mode
VIEWS := $(FLOW_BUILD)/views
VIEWS_CHECKS := $(FLOW_BUILD)/views_checks
VIEWS_FAULTS := $(FLOW_BUILD)/views_faults

# Run-time copies of the sequential Liberty without the clock-gate arcs' when
# condition, for the shift mode's sessions only.
VIEWS_SEQ_LIBS := $(foreach vt,R L SL,$(foreach corner,SS FF,$(FLOW_BUILD)/views_lib/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))

$(FLOW_BUILD)/views_lib/%.lib: $(FLOW_BUILD)/lib/%.lib
	@mkdir -p $(@D)
	grep -q 'when : "(ENA) + (!ENA \* SE)";' $<
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

.PHONY: views check-views check-views-sdc check-views-liberty check-views-abstract
.PHONY: fault-views-sdc fault-views-liberty fault-views-abstract fault-views

fault-views: fault-views-sdc fault-views-liberty fault-views-abstract fault-views-abstract-clock fault-views-abstract-north \
  fault-views-abstract-cover fault-views-abstract-hole fault-views-abstract-metal

VIEWS_FILES := $(VIEWS)/dclf_func.sdc $(VIEWS)/dclf_shift.sdc $(VIEWS)/dclf.lef \
  $(foreach corner,slow fast,$(foreach side,max min,$(VIEWS)/dclf_$(corner)_$(side).lib))

views: $(VIEWS_FILES) $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/final.gds
	cp $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef $(FLOW_BUILD)/final.gds $(VIEWS)/

$(VIEWS)/dclf_%.sdc: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(FLOW_LIBS) $(VIEWS_SEQ_LIBS) scripts/views_sdc.tcl scripts/views_libs.tcl
	@mkdir -p $(@D)
	$(call flow_run,views_sdc_$*,VIEW_MODE=$* $(OPENROAD) scripts/views_sdc.tcl)

# timing models, late and early, each corner in a session of its own
$(VIEWS)/dclf_%_max.lib $(VIEWS)/dclf_%_min.lib: $(VIEWS)/dclf_func.sdc $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef $(FLOW_LIBS) scripts/views_model.tcl scripts/views_libs.tcl
	$(call flow_run,views_model_$*,VIEW_CORNER=$* $(OPENROAD) scripts/views_model.tcl)

$(VIEWS)/dclf.lef: $(FLOW_BUILD)/final.odb scripts/views_abstract.tcl
	@mkdir -p $(@D)
	$(call flow_run,views_abstract,$(OPENROAD) scripts/views_abstract.tcl)

views: $(VIEWS)/dclf_scan.json

# scan chains for ATPG, traced from the final database
$(VIEWS)/dclf_scan.json: $(FLOW_BUILD)/final.odb scripts/scan_description.tcl flow/constraints/shift.sdc
	@mkdir -p $(@D)
	$(call flow_run,scan_description,SCAN_SOURCE=$(FLOW_BUILD)/final.odb SCAN_DESCRIPTION=$@ $(OPENROAD) scripts/scan_description.tcl)

# own checks of the views against the final database
check-views: check-views-sdc check-views-liberty check-views-abstract

check-views-sdc: $(VIEWS_SEQ_LIBS)
	rm -rf $(VIEWS_CHECKS)/sdc
	$(FLOW_ENV) tclsh scripts/check_views_sdc.tcl $(VIEWS_CHECKS)/sdc func=$(VIEWS)/dclf_func.sdc shift=$(VIEWS)/dclf_shift.sdc

check-views-liberty: $(FLOW_LIBS)
	rm -rf $(VIEWS_CHECKS)/liberty
	$(FLOW_ENV) tclsh scripts/check_views_liberty.tcl $(VIEWS_CHECKS)/liberty $(VIEWS)

check-views-abstract:
	$(FLOW_ENV) LEF=$(VIEWS)/dclf.lef $(OPENROAD) scripts/check_views_abstract.tcl
	$$PYTHON_EXE scripts/check_pin_metal.py $(VIEWS)/final.gds --tech $(FLOW_BUILD)/klayout.lyt --lef $(VIEWS)/dclf.lef

# Each fault target passes when the check passes the item on the clean view
# and fails it on the damaged copy. The SDC fault reuses the clean run's
# figures of the project SDC, and both run at SS only.
fault-views-sdc: $(VIEWS_SEQ_LIBS)
	rm -rf $(VIEWS_FAULTS)/sdc && mkdir -p $(VIEWS_FAULTS)/sdc
	tclsh tests/faults/views_sdc_port.tcl $(VIEWS)/dclf_func.sdc $(VIEWS_FAULTS)/dclf_func.sdc
	$(FLOW_ENV) tclsh scripts/check_views_sdc.tcl $(VIEWS_FAULTS)/sdc -corners=slow func=$(VIEWS)/dclf_func.sdc > $(VIEWS_FAULTS)/sdc_clean.log || true
	grep -q '^PASS sdc_func_slow' $(VIEWS_FAULTS)/sdc_clean.log
	! $(FLOW_ENV) tclsh scripts/check_views_sdc.tcl $(VIEWS_FAULTS)/sdc -corners=slow func=$(VIEWS_FAULTS)/dclf_func.sdc > $(VIEWS_FAULTS)/sdc_bad.log
	grep '^FAIL sdc_func_slow: .*setup:s_axis_tvalid' $(VIEWS_FAULTS)/sdc_bad.log

fault-views-liberty: $(FLOW_LIBS)
	rm -rf $(VIEWS_FAULTS)/liberty_clean $(VIEWS_FAULTS)/liberty_bad && mkdir -p $(VIEWS_FAULTS)
	tclsh tests/faults/views_liberty_arc.tcl $(VIEWS)/dclf_slow_min.lib $(VIEWS_FAULTS)/dclf_slow_min.lib
	$(FLOW_ENV) tclsh scripts/check_views_liberty.tcl $(VIEWS_FAULTS)/liberty_clean $(VIEWS) -corners=slow > $(VIEWS_FAULTS)/liberty_clean.log || true
	grep -q '^PASS liberty_slow' $(VIEWS_FAULTS)/liberty_clean.log
	! $(FLOW_ENV) tclsh scripts/check_views_liberty.tcl $(VIEWS_FAULTS)/liberty_bad $(VIEWS) -corners=slow -model=slow=min=$(VIEWS_FAULTS)/dclf_slow_min.lib > $(VIEWS_FAULTS)/liberty_bad.log
	grep '^FAIL liberty_slow: .*m_axis_tvalid hold: .*optimistic' $(VIEWS_FAULTS)/liberty_bad.log

fault-views-abstract:
	mkdir -p $(VIEWS_FAULTS)
	tclsh tests/faults/views_lef_pin.tcl $(VIEWS)/dclf.lef $(VIEWS_FAULTS)/dclf.lef
	$(FLOW_ENV) LEF=$(VIEWS)/dclf.lef $(OPENROAD) scripts/check_views_abstract.tcl > $(VIEWS_FAULTS)/abstract_clean.log || true
	grep -q '^PASS abstract_pins' $(VIEWS_FAULTS)/abstract_clean.log
	! $(FLOW_ENV) LEF=$(VIEWS_FAULTS)/dclf.lef $(OPENROAD) scripts/check_views_abstract.tcl > $(VIEWS_FAULTS)/abstract_bad.log
	grep '^FAIL abstract_pins: .*s_axis_tvalid on the east edge, plan west' $(VIEWS_FAULTS)/abstract_bad.log

# The GDS's drawn pin copies are taken off, as in release 2.0's stream.
.PHONY: fault-views-abstract-metal
fault-views-abstract-metal:
	mkdir -p $(VIEWS_FAULTS)
	$$PYTHON_EXE tests/faults/pin_metal_strip.py $(VIEWS)/final.gds $(VIEWS_FAULTS)/pins_undrawn.gds \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	$$PYTHON_EXE scripts/check_pin_metal.py $(VIEWS)/final.gds --tech $(FLOW_BUILD)/klayout.lyt --lef $(VIEWS)/dclf.lef \
	  > $(VIEWS_FAULTS)/abstract_metal_clean.log 2>&1 || true
	grep -q '^PASS abstract_metal' $(VIEWS_FAULTS)/abstract_metal_clean.log
	! $$PYTHON_EXE scripts/check_pin_metal.py $(VIEWS_FAULTS)/pins_undrawn.gds --tech $(FLOW_BUILD)/klayout.lyt --lef $(VIEWS)/dclf.lef \
	  > $(VIEWS_FAULTS)/abstract_metal_bad.log 2>&1
	grep '^FAIL abstract_metal: .*is not drawn metal in the GDS' $(VIEWS_FAULTS)/abstract_metal_bad.log

# Each abstract fault damages one item of a copy of the clean abstract.
.PHONY: fault-views-abstract-clock fault-views-abstract-north fault-views-abstract-cover fault-views-abstract-hole
define abstract_fault
	mkdir -p $(VIEWS_FAULTS)
	tclsh tests/faults/$(1).tcl $(VIEWS)/dclf.lef $(VIEWS_FAULTS)/$(1).lef
	$(FLOW_ENV) LEF=$(VIEWS)/dclf.lef $(OPENROAD) scripts/check_views_abstract.tcl > $(VIEWS_FAULTS)/$(1)_clean.log || true
	grep -q '^PASS $(2)' $(VIEWS_FAULTS)/$(1)_clean.log
	! $(FLOW_ENV) LEF=$(VIEWS_FAULTS)/$(1).lef $(OPENROAD) scripts/check_views_abstract.tcl > $(VIEWS_FAULTS)/$(1)_bad.log
	grep '^FAIL $(2): $(3)' $(VIEWS_FAULTS)/$(1)_bad.log
endef

fault-views-abstract-clock:
	$(call abstract_fault,views_lef_clock,abstract_clock,clk is USE SIGNAL)

fault-views-abstract-north:
	$(call abstract_fault,views_lef_north,abstract_edges,.*M6 leaves 181.872 um of the north edge open)

fault-views-abstract-cover:
	$(call abstract_fault,views_lef_cover,abstract_cuts,.*s_axis_tvalid on M4)

fault-views-abstract-hole:
	$(call abstract_fault,views_lef_hole,abstract_exposed,.*open in a hole)

# A change of scan_en, which both modes hold constant, timed on the final
# database without the case analysis, setup at SS and hold at FF, each in a
# session of its own. The final database is read as it stands and not
# rebuilt, so the report also runs on a folder that holds only final.odb,
# final.spef and lib.
.PHONY: scan-enable-timing
scan-enable-timing:
	rm -f $(BACKEND_REPORTS)/scan_enable_slow.txt $(BACKEND_REPORTS)/scan_enable_fast.txt $(BACKEND_REPORTS)/scan_enable_timing.txt
	$(call flow_run,scan_enable_slow,SCAN_CORNER=slow STAGE_ODB=final.odb STAGE_SPEF=$(FLOW_BUILD)/final.spef \
	  SCAN_REPORT=$(BACKEND_REPORTS)/scan_enable_slow.txt $(OPENROAD) scripts/scan_enable_timing.tcl)
	$(call flow_run,scan_enable_fast,SCAN_CORNER=fast STAGE_ODB=final.odb STAGE_SPEF=$(FLOW_BUILD)/final.spef \
	  SCAN_REPORT=$(BACKEND_REPORTS)/scan_enable_fast.txt $(OPENROAD) scripts/scan_enable_timing.tcl)
	cat $(BACKEND_REPORTS)/scan_enable_slow.txt $(BACKEND_REPORTS)/scan_enable_fast.txt > $(BACKEND_REPORTS)/scan_enable_timing.txt
	cat $(BACKEND_REPORTS)/scan_enable_timing.txt

# Worst paths on the final database, one mode and corner a session: setup at
# SS and hold at FF in both modes. The FF hold excerpt holds the func path,
# and the shift path too when it is worse or ends elsewhere.
.PHONY: worst-paths
RUN_NAME ?=
WORST_PATHS := PATH_RUN=$(RUN_NAME) STAGE_ODB=final.odb STAGE_SPEF=$(FLOW_BUILD)/final.spef

worst-paths: $(VIEWS_SEQ_LIBS)
	rm -f $(BACKEND_REPORTS)/worst_path_*.txt
	$(call flow_run,worst_path_setup_func,PATH_MODE=func PATH_CORNER=slow $(WORST_PATHS) \
	  PATH_REPORT=$(BACKEND_REPORTS)/worst_path_setup_func_ss.txt $(OPENROAD) scripts/worst_paths.tcl)
	$(call flow_run,worst_path_setup_shift,PATH_MODE=shift PATH_CORNER=slow $(WORST_PATHS) \
	  PATH_REPORT=$(BACKEND_REPORTS)/worst_path_setup_shift_ss.txt $(OPENROAD) scripts/worst_paths.tcl)
	$(call flow_run,worst_path_hold_func,PATH_MODE=func PATH_CORNER=fast $(WORST_PATHS) \
	  PATH_REPORT=$(BACKEND_REPORTS)/worst_path_hold_func_ff.txt $(OPENROAD) scripts/worst_paths.tcl)
	$(call flow_run,worst_path_hold_shift,PATH_MODE=shift PATH_CORNER=fast $(WORST_PATHS) \
	  PATH_REPORT=$(BACKEND_REPORTS)/worst_path_hold_shift_ff.txt PATH_OTHER=$(BACKEND_REPORTS)/worst_path_hold_func_ff.txt \
	  PATH_WORST=$(BACKEND_REPORTS)/worst_path_hold_ff.txt $(OPENROAD) scripts/worst_paths.tcl)
	awk "FNR == 2" $(BACKEND_REPORTS)/worst_path_setup_func_ss.txt $(BACKEND_REPORTS)/worst_path_setup_shift_ss.txt $(BACKEND_REPORTS)/worst_path_hold_ff.txt

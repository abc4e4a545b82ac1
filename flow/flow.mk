FLOW_BUILD ?= $(BUILD)
FLOW_FILES ?= $(FILES)
SDC_FUNC ?= flow/constraints/func.sdc
MAC_LANES ?=
FLOW_HOME ?= /opt/orfs/flow

FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_ENV := BUILD_DIR=$(FLOW_BUILD) SDC_FUNC=$(SDC_FUNC) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME)
OPENROAD := openroad -no_init -exit

# Liberty, unpacked at run time
# slow and fast views of RVT, LVT and SLVT; synthesis reads the slow RVT and
# LVT ones, the stages through placement every slow one, the later stages all.
LIB_SOURCE := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOW_LIBS := $(foreach vt,R L SL,$(foreach corner,SS FF, \
  $(FLOW_BUILD)/lib/asap7sc7p5t_AO_$(vt)VT_$(corner)_nldm_211120.lib \
  $(FLOW_BUILD)/lib/asap7sc7p5t_INVBUF_$(vt)VT_$(corner)_nldm_220122.lib \
  $(FLOW_BUILD)/lib/asap7sc7p5t_OA_$(vt)VT_$(corner)_nldm_211120.lib \
  $(FLOW_BUILD)/lib/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib \
  $(FLOW_BUILD)/lib/asap7sc7p5t_SIMPLE_$(vt)VT_$(corner)_nldm_211120.lib))

.PHONY: flow-libs flow-synth flow-floorplan flow-scan flow-pdn flow-global-place flow-place flow-image flow-ci flow FORCE

flow: flow-place flow-image
flow-ci: flow-global-place
flow-libs: $(FLOW_LIBS)
flow-synth: $(FLOW_BUILD)/synth.v
flow-floorplan: $(FLOW_BUILD)/floorplan.odb
flow-scan: $(FLOW_BUILD)/scan.odb
flow-pdn: $(FLOW_BUILD)/pdn.odb
flow-global-place: $(FLOW_BUILD)/global_place.odb
flow-place: $(FLOW_BUILD)/place.odb
flow-image: $(FLOW_BUILD)/reports/place.png

$(FLOW_BUILD)/lib/%.lib: $(LIB_SOURCE)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(FLOW_BUILD)/lib/%.lib: $(LIB_SOURCE)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# content stamps
# a stage depends on the stamp of its inputs, which is rewritten only when
# their content or the stage's variables change, so a touched but unchanged
# file redoes nothing.
define flow_stamp
	@mkdir -p $(@D)
	@{ md5sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define flow_run
	@mkdir -p $(FLOW_LOGS) $(FLOW_BUILD)/reports
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	if $(FLOW_ENV) $(2) > $(FLOW_LOGS)/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/reports/runtime.txt; \
	else \
	  grep -v STA-1212 $(FLOW_LOGS)/$(1).log | tail -30; echo "flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; \
	fi
endef

FLOW_COMMON := flow/settings.tcl flow/constraints/clock_period.tcl flow/open.tcl

$(FLOW_STAMPS)/synth: $(FLOW_FILES) flow/synth.tcl flow/settings.tcl flow/constraints/clock_period.tcl $(FLOW_LIBS) FORCE
	$(call flow_stamp,MAC_LANES=$(MAC_LANES))

$(FLOW_BUILD)/synth.v: $(FLOW_STAMPS)/synth
	$(call flow_run,synth,DESIGN_FILES="$(FLOW_FILES)" MAC_LANES=$(MAC_LANES) yosys -c flow/synth.tcl)

$(FLOW_STAMPS)/floorplan: $(FLOW_BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_STAMPS)/floorplan
	$(call flow_run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_STAMPS)/scan: $(FLOW_BUILD)/floorplan.odb flow/scan.tcl scripts/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/scan.odb: $(FLOW_STAMPS)/scan
	$(call flow_run,scan,$(OPENROAD) flow/scan.tcl)

$(FLOW_STAMPS)/pdn: $(FLOW_BUILD)/scan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/pdn.odb: $(FLOW_STAMPS)/pdn
	$(call flow_run,pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_STAMPS)/global_place: $(FLOW_BUILD)/pdn.odb flow/global_place.tcl $(SDC_FUNC) $(FLOW_COMMON) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/global_place.odb: $(FLOW_STAMPS)/global_place
	$(call flow_run,global_place,$(OPENROAD) flow/global_place.tcl)

$(FLOW_STAMPS)/place: $(FLOW_BUILD)/global_place.odb flow/place.tcl scripts/scan_stitch.tcl scripts/region_copies.tcl $(SDC_FUNC) $(FLOW_COMMON) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/place.odb: $(FLOW_STAMPS)/place
	$(call flow_run,place,$(OPENROAD) flow/place.tcl)

$(FLOW_STAMPS)/image: $(FLOW_BUILD)/place.odb flow/image.py FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/reports/place.png: $(FLOW_STAMPS)/image
	$(call flow_run,image,$(PYTHON) flow/image.py)

FORCE:

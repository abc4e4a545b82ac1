# Clock tree, routing, the ECO round and finishing, after flow.mk's
# placement. The stamp and run macros are flow.mk's.

BACKEND_COMMON := scripts/open_corners.tcl flow/settings.tcl flow/constraints/clock_period.tcl $(SDC_FUNC)
BACKEND_REPORTS := $(FLOW_BUILD)/reports

.PHONY: flow-clock-tree flow-cts flow-route flow-eco flow-eco-hold flow-finish backend

flow-clock-tree: $(FLOW_BUILD)/clock_tree.odb
flow-cts: $(BACKEND_REPORTS)/cts_clock.txt
flow-route: $(FLOW_BUILD)/route.odb
flow-eco: $(FLOW_BUILD)/eco.odb
flow-eco-hold: $(FLOW_BUILD)/eco_hold.odb
flow-finish: $(FLOW_BUILD)/final.gds $(BACKEND_REPORTS)/final_clock.txt
backend: flow-cts flow-finish

$(FLOW_STAMPS)/clock_tree: $(FLOW_BUILD)/place.odb flow/clock_tree.tcl $(BACKEND_COMMON) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/clock_tree.odb: $(FLOW_STAMPS)/clock_tree
	$(call flow_run,clock_tree,$(OPENROAD) flow/clock_tree.tcl)

$(FLOW_STAMPS)/cts: $(FLOW_BUILD)/clock_tree.odb flow/cts.tcl scripts/scan_reorder.tcl scripts/hold_sizing.tcl $(BACKEND_COMMON) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/cts.odb: $(FLOW_STAMPS)/cts
	$(call flow_run,cts,$(OPENROAD) flow/cts.tcl)

$(FLOW_STAMPS)/cts_clock: $(FLOW_BUILD)/cts.odb scripts/clock_report.tcl $(BACKEND_COMMON) FORCE
	$(call flow_stamp)

$(BACKEND_REPORTS)/cts_clock.txt: $(FLOW_STAMPS)/cts_clock
	$(call flow_run,cts_clock,STAGE_ODB=cts.odb $(OPENROAD) scripts/clock_report.tcl)

$(FLOW_STAMPS)/route: $(FLOW_BUILD)/cts.odb flow/route.tcl scripts/gate_feeds.tcl scripts/hold_sizing.tcl $(BACKEND_COMMON) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/route.odb: $(FLOW_STAMPS)/route
	$(call flow_run,route,$(OPENROAD) flow/route.tcl)
	sed -n '/Final congestion report/,/^Total/p' $(FLOW_LOGS)/route.log > $(BACKEND_REPORTS)/route_congestion.txt

$(FLOW_STAMPS)/eco: $(FLOW_BUILD)/route.odb flow/eco.tcl scripts/gate_feeds.tcl $(BACKEND_COMMON) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco_after.spef &: $(FLOW_STAMPS)/eco
	$(call flow_run,eco,$(OPENROAD) flow/eco.tcl)

$(FLOW_STAMPS)/eco_hold: $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco_after.spef flow/eco_hold.tcl $(BACKEND_COMMON) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/eco_hold.odb: $(FLOW_STAMPS)/eco_hold
	$(call flow_run,eco_hold,$(OPENROAD) flow/eco_hold.tcl)

$(FLOW_STAMPS)/finish: $(FLOW_BUILD)/eco_hold.odb flow/finish.tcl scripts/layout_picture.py scripts/pin_metal.py \
  scripts/check_pin_metal.py $(BACKEND_COMMON) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef \
$(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.png &: $(FLOW_STAMPS)/finish
	$(call flow_run,finish,$(OPENROAD) flow/finish.tcl)

$(FLOW_STAMPS)/final_clock: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef scripts/clock_report.tcl $(BACKEND_COMMON) FORCE
	$(call flow_stamp)

$(BACKEND_REPORTS)/final_clock.txt: $(FLOW_STAMPS)/final_clock
	$(call flow_run,final_clock,STAGE_ODB=final.odb STAGE_SPEF=$(FLOW_BUILD)/final.spef $(OPENROAD) scripts/clock_report.tcl)

# hold per endpoint and the clock gates' clock slew on the route stage's
# estimate against the first ECO round's extraction, both on the routed
# database
.PHONY: hold-estimate
hold-estimate: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/eco.odb
	$(call flow_run,hold_estimate,STAGE_ODB=route.odb STAGE_SPEF=$(FLOW_BUILD)/eco_before.spef \
	  HOLD_TABLE=$(BACKEND_REPORTS)/hold_estimate.csv GATE_TABLE=$(BACKEND_REPORTS)/gate_estimate.csv \
	  $(OPENROAD) scripts/hold_estimate.tcl)
	grep -E '^(hold estimate|on the|gate clock|[0-9]+ pins over|no pin over)' $(FLOW_LOGS)/hold_estimate.log

# worst setup paths into each lane's result and row head registers at SS
.PHONY: loop-slack
RUN_NAME ?=
$(BACKEND_REPORTS)/loop_slack.txt: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.spef scripts/loop_slack.tcl $(SDC_FUNC)
	$(call flow_run,loop_slack,LOOP_RUN=$(RUN_NAME) LOOP_ODB=$(FLOW_BUILD)/final.odb LOOP_SPEF=$(FLOW_BUILD)/final.spef \
	  LOOP_REPORT=$@ $(OPENROAD) scripts/loop_slack.tcl)
	grep 'least loop slack' $(FLOW_LOGS)/loop_slack.log

loop-slack: $(BACKEND_REPORTS)/loop_slack.txt

# setup slack at SS by path class, on the final database with its SPEF, or on
# a placed database with ideal clocks when SLACK_SPEF is empty
.PHONY: slack-table
SLACK_ODB ?= $(FLOW_BUILD)/final.odb
SLACK_SPEF ?= $(FLOW_BUILD)/final.spef
slack-table: $(SLACK_ODB) $(SLACK_SPEF) $(FLOW_LIBS)
	$(call flow_run,slack_table,SLACK_RUN=$(RUN_NAME) SLACK_ODB=$(SLACK_ODB) SLACK_SPEF=$(SLACK_SPEF) \
	  SLACK_REPORT=$(BACKEND_REPORTS)/slack_table.txt $(OPENROAD) scripts/slack_table.tcl)
	sed -n '/^class/,/^port registers/p' $(BACKEND_REPORTS)/slack_table.txt

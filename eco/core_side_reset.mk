# Release 1.1: functional ECO on release 1.0. The patch goes onto a copy of rtl/ and tb/, the
# flow's own synthesis reads the copy, and the changed cones go into 1.0's finished layout.
# Every result lies in its own build folder, so that release 1.0 still builds as it was.

ECO_NAME := core_side_reset
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SOURCE := $(ECO_BUILD)/source
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_FLOW)/results
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_CONFIG := signoff/elmira_dsm_1_1.toml
RELEASE_RESULTS := build/flow/results

# The ECO's stages run in a make of their own whose flow folder is the ECO's
ECO_MAKE := $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW)

.PHONY: eco-source eco-synth eco-layout eco-stages eco-views eco-views-commit eco-checks eco-checks-bad signoff-1.1

# Patched copy of the RTL and the testbench, with a design file that names it
eco-source:
	@rm -rf $(ECO_SOURCE).new && mkdir -p $(ECO_SOURCE).new
	@cp -r rtl tb $(ECO_SOURCE).new/
	patch -d $(ECO_SOURCE).new -p1 --quiet --no-backup-if-mismatch < $(ECO_PATCH)
	@sed -e 's#"rtl/#"$(ECO_SOURCE)/rtl/#' -e 's#"tb/#"$(ECO_SOURCE)/tb/#' design.json > $(ECO_SOURCE).new/design.json
	@if diff -r -q $(ECO_SOURCE).new $(ECO_SOURCE) > /dev/null 2>&1; then \
	    rm -rf $(ECO_SOURCE).new; echo "$(ECO_SOURCE): unchanged"; \
	else \
	    rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).new $(ECO_SOURCE) && echo "$(ECO_SOURCE): patched copy written"; \
	fi

eco-synth: eco-source
	$(ECO_MAKE) flow-synth FLOW_RTL_DIR=$(ECO_SOURCE)/rtl

# The edit list, the netlist and placement change on 1.0's finished layout, the routing of the
# touched nets, and finish (extraction, netlists, GDS) in the ECO's folder
eco-layout: eco-synth flow-finish
	$(ECO_MAKE) eco-stages

# A later ECO runs the same stages on this one's layout: ECO_BASE is the released results
# folder, ECO_BASE_NETLIST its synthesis, and the edit list takes the earlier edit lists and
# the synchronizer names (ECO_CONES_INPUTS, ECO_CONES_OPTIONS) and a gate name tag (ECO_TAG_ENV).
ECO_BASE ?= $(RELEASE_RESULTS)
ECO_BASE_NETLIST ?= $(RELEASE_RESULTS)/1_synth.v
ECO_CONES_INPUTS ?=
ECO_CONES_OPTIONS ?=
ECO_TAG_ENV ?=

eco-stages:
	$(call flow_stage,$(FLOW_RESULTS)/eco_edits.tcl,$(ECO_BASE_NETLIST) $(FLOW_RESULTS)/1_synth.v flow/eco_cones.py scripts/liberty_models.py $(ECO_CONES_INPUTS),python3 flow/eco_cones.py $(ECO_BASE_NETLIST) $(FLOW_RESULTS)/1_synth.v $(FLOW_RESULTS)/eco_edits.tcl$(if $(ECO_CONES_OPTIONS), $(ECO_CONES_OPTIONS)))
	@cat $(FLOW_LOGS)/eco_edits.tcl.log
	$(call flow_stage,$(FLOW_RESULTS)/7_eco_repaired.odb,$(ECO_BASE)/6_final.odb $(ECO_BASE)/../reports/scan_chains.rpt $(FLOW_RESULTS)/eco_edits.tcl $(FLOW_COMMON) flow/eco_cones.tcl,$(if $(ECO_TAG_ENV),$(ECO_TAG_ENV) )ECO_RELEASE=$(ECO_BASE) ECO_EDITS=$(FLOW_RESULTS)/eco_edits.tcl ECO_STAGE=7_eco $(FLOW_OPENROAD) flow/eco_cones.tcl)
	@grep -E '^\[INFO FLW-01[2-4][0-9]\]' $(FLOW_LOGS)/7_eco_repaired.odb.log | cut -c1-240
	$(call flow_stage,$(FLOW_RESULTS)/7_eco.odb,$(FLOW_RESULTS)/7_eco_repaired.odb $(FLOW_COMMON) flow/eco_route.tcl,ECO_STAGE=7_eco ECO_ROUTE_SCOPE=changed FLOW_THREADS=$(ROUTE_THREADS) $(FLOW_OPENROAD) flow/eco_route.tcl)
	$(call flow_stage,$(FLOW_RESULTS)/7_eco_ruled.odb,$(FLOW_RESULTS)/7_eco.odb $(FLOW_RESULTS)/7_eco_rules.txt $(FLOW_COMMON) flow/eco_rules.tcl,ECO_RULES=$(FLOW_RESULTS)/7_eco_rules.txt $(FLOW_OPENROAD) flow/eco_rules.tcl)
	$(call flow_stage,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/7_eco_ruled.odb $(FLOW_SDC) $(FLOW_COMMON) flow/finish.tcl,FINISH_START=7_eco_ruled $(FLOW_OPENROAD) flow/finish.tcl)

# Hand-off views of the ECO's layout; make eco-views-commit copies them into views/release_1_1
eco-views: eco-layout
	$(ECO_MAKE) views-build VIEWS_AFTER=

eco-views-commit: eco-layout
	$(ECO_MAKE) views-commit VIEWS_AFTER= VIEWS_COMMIT_DIR=views/release_1_1

# The project's own checks on the ECO's layout and their failing cases, with the patched
# RTL and testbench
ECO_CHECK_ARGS := CHECKS_DB=$(ECO_RESULTS)/6_final.odb CHECKS_NETLIST=$(ECO_CHECKS)/final/netlist.v \
    CHECKS_OUT=$(ECO_CHECKS) CHECKS_MODELS=build/checks/models/asap7_cells.v \
    CHECKS_TWO_STATE_MODELS=build/checks/models/asap7_cells_two_state.v SLVT_AFTER=
ECO_CHECK_ENV := DESIGN_JSON=$(ECO_SOURCE)/design.json TB_DIR=$(ECO_SOURCE)/tb \
    SCAN_REPORT=$(ECO_FLOW)/reports/scan_chains.rpt

$(ECO_CHECKS)/final/netlist.v: $(ECO_RESULTS)/6_final.odb scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	CHECK_DB=$< CHECK_NETLIST=$@ openroad -no_init -no_splash -exit -threads 1 scripts/write_netlist.tcl

eco-checks: $(ECO_CHECKS)/final/netlist.v
	$(ECO_CHECK_ENV) $(ECO_MAKE) -k $(FINAL_CHECKS) $(ECO_CHECK_ARGS)

eco-checks-bad: $(ECO_CHECKS)/final/netlist.v
	$(ECO_CHECK_ENV) $(ECO_MAKE) -k $(FINAL_CHECKS_BAD) $(ECO_CHECK_ARGS)

# Release 1.1: the layout, its views, the whole sign-off and the own checks, each part run
signoff-1.1: eco-views
	@status=0; \
	signoff run $(ECO_CONFIG) -j 6 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/elmira_dsm_1_1 || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-checks-bad || status=1; \
	exit $$status

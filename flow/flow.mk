# Implementation flow. Each stage reruns only when the content of its inputs changes.

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
ROUTE_THREADS ?= 12
FLOW_RESULTS := $(FLOW_BUILD)/results
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_HASHES := $(FLOW_BUILD)/hashes
FLOW_OPENROAD := openroad -no_init -no_splash -exit
FLOW_ENV := FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS)
FLOW_SETUP := flow/setup.tcl
FLOW_COMMON := flow/setup.tcl flow/plan.tcl flow/common.tcl
FLOW_SDC := constraints/func.sdc constraints/shift.sdc

# $(call flow_stage,output,inputs,command): run the command unless the stored hash of the
# inputs and the command matches and the output exists. The hash covers file contents, never
# dates, and the command with the build folder left out, so results can move between folders.
define flow_stage
	@mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_HASHES)
	@hash=$$( { cat $(2); echo '$(subst $(FLOW_BUILD),BUILD,$(3))'; } | sha256sum | cut -c1-64); \
	stored=$$(cat $(FLOW_HASHES)/$(notdir $(1)) 2>/dev/null); \
	if [ -f $(1) ] && [ "$$hash" = "$$stored" ]; then \
	    echo "$(notdir $(1)): inputs unchanged"; \
	else \
	    rm -f $(FLOW_HASHES)/$(notdir $(1)); \
	    echo "$(notdir $(1)): running, log in $(FLOW_LOGS)/$(notdir $(1)).log"; \
	    if ! ( export $(FLOW_ENV); $(3) ) > $(FLOW_LOGS)/$(notdir $(1)).log 2>&1; then \
	        grep -E '^\[(ERROR|WARNING) FLW|^Error|ERROR' $(FLOW_LOGS)/$(notdir $(1)).log | tail -20; \
	        tail -5 $(FLOW_LOGS)/$(notdir $(1)).log; \
	        exit 1; \
	    fi; \
	    echo $$hash > $(FLOW_HASHES)/$(notdir $(1)); \
	fi
endef

.PHONY: flow-synth flow-floorplan flow-pdn flow-scan flow-place flow-cts flow-global-route flow-route flow-finish flow-eco
.PHONY: flow-eco-post flow-eco-final
.PHONY: flow-ci flow-early flow-clean check-floorplan check-floorplan-bad check-flow-bad

# FLOW_RTL_DIR: a patched copy of rtl/ for a functional ECO, synthesized the same way
FLOW_RTL_DIR ?= rtl
FLOW_RTL_FILES := $(sort $(wildcard $(FLOW_RTL_DIR)/*.sv))
FLOW_RTL_ENV := $(if $(filter-out rtl,$(FLOW_RTL_DIR)),FLOW_RTL="$(FLOW_RTL_FILES)" )

flow-synth:
	$(call flow_stage,$(FLOW_RESULTS)/1_synth.v,$(FLOW_RTL_FILES) $(FLOW_SETUP) flow/synth.tcl,$(FLOW_RTL_ENV)yosys -q -l $(FLOW_LOGS)/yosys.log -c flow/synth.tcl)

flow-floorplan: flow-synth
	$(call flow_stage,$(FLOW_RESULTS)/2_1_floorplan.odb,$(FLOW_RESULTS)/1_synth.v $(FLOW_SDC) $(FLOW_COMMON) flow/floorplan.tcl,$(FLOW_OPENROAD) flow/floorplan.tcl)

flow-pdn: flow-floorplan
	$(call flow_stage,$(FLOW_RESULTS)/2_2_pdn.odb,$(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl,$(FLOW_OPENROAD) flow/pdn.tcl)

flow-scan: flow-pdn
	$(call flow_stage,$(FLOW_RESULTS)/2_3_scan.odb,$(FLOW_RESULTS)/2_2_pdn.odb $(FLOW_RESULTS)/1_synth.synchronizers $(FLOW_COMMON) flow/scan_swap.tcl,$(FLOW_OPENROAD) flow/scan_swap.tcl)

flow-place: flow-scan
	$(call flow_stage,$(FLOW_RESULTS)/3_place.odb,$(FLOW_RESULTS)/2_3_scan.odb $(FLOW_SDC) $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/check_mode.tcl,$(FLOW_OPENROAD) flow/place.tcl && FLOW_STAGE=3_place FLOW_MODE=shift $(FLOW_OPENROAD) flow/check_mode.tcl)

flow-cts: flow-place
	$(call flow_stage,$(FLOW_RESULTS)/4_cts.odb,$(FLOW_RESULTS)/3_place.odb $(FLOW_SDC) $(FLOW_COMMON) flow/cts.tcl flow/cts_shift.tcl flow/trunk_report.tcl flow/check_mode.tcl,$(FLOW_OPENROAD) flow/cts.tcl && $(FLOW_OPENROAD) flow/cts_shift.tcl && FLOW_STAGE=4_cts FLOW_MODE=func $(FLOW_OPENROAD) flow/check_mode.tcl)

flow-global-route: flow-cts
	$(call flow_stage,$(FLOW_RESULTS)/5_1_global_route.odb,$(FLOW_RESULTS)/4_cts.odb $(FLOW_SDC) $(FLOW_COMMON) flow/global_route.tcl,$(FLOW_OPENROAD) flow/global_route.tcl)

flow-route: flow-global-route
	$(call flow_stage,$(FLOW_RESULTS)/5_route.odb,$(FLOW_RESULTS)/5_1_global_route.odb $(FLOW_COMMON) flow/route.tcl,FLOW_THREADS=$(ROUTE_THREADS) $(FLOW_OPENROAD) flow/route.tcl)

# First ECO round: func repair, shift hold repair, the SLVT swap on paths short of setup, and
# the routing of the whole block. The swap takes every path under 30 ps here, because the nets
# that the repair changed have no parasitics yet: in run 13 the reset path into the DAC lanes
# read -26.9 ps on the routed wires and +7.4 ps after the repair.
flow-eco: flow-route
	$(call flow_stage,$(FLOW_RESULTS)/5_2_eco_repaired.odb,$(FLOW_RESULTS)/5_route.odb $(FLOW_SDC) $(FLOW_COMMON) flow/extract.tcl flow/eco.tcl,FLOW_STAGE=5_route $(FLOW_OPENROAD) flow/extract.tcl && $(FLOW_OPENROAD) flow/eco.tcl)
	$(call flow_stage,$(FLOW_RESULTS)/5_3_eco_shift_repaired.odb,$(FLOW_RESULTS)/5_2_eco_repaired.odb $(FLOW_RESULTS)/5_route.spef $(FLOW_SDC) $(FLOW_COMMON) flow/eco.tcl,ECO_MODE=shift ECO_START=5_2_eco_repaired ECO_STAGE=5_3_eco_shift $(FLOW_OPENROAD) flow/eco.tcl)
	$(call flow_stage,$(FLOW_RESULTS)/5_3_eco_vt_repaired.odb,$(FLOW_RESULTS)/5_3_eco_shift_repaired.odb $(FLOW_RESULTS)/5_route.spef $(FLOW_SDC) $(FLOW_COMMON) flow/eco_vt.tcl,ECO_START=5_3_eco_shift_repaired ECO_SPEF=5_route ECO_SETUP_MARGIN=30 ECO_STAGE=5_3_eco_vt_repaired $(FLOW_OPENROAD) flow/eco_vt.tcl)
	$(call flow_stage,$(FLOW_RESULTS)/5_3_eco_vt.odb,$(FLOW_RESULTS)/5_3_eco_vt_repaired.odb $(FLOW_COMMON) flow/eco_route.tcl,ECO_STAGE=5_3_eco_vt FLOW_THREADS=$(ROUTE_THREADS) $(FLOW_OPENROAD) flow/eco_route.tcl)

# After the first round's routing, on its own extraction: the SLVT swap on paths short of setup,
# and drivers of data pins within 8% of the slew limit swap to SLVT, with no new route.
flow-eco-post: flow-eco
	$(call flow_stage,$(FLOW_RESULTS)/5_3_eco_vt.spef,$(FLOW_RESULTS)/5_3_eco_vt.odb $(FLOW_COMMON) flow/extract.tcl,FLOW_STAGE=5_3_eco_vt $(FLOW_OPENROAD) flow/extract.tcl)
	$(call flow_stage,$(FLOW_RESULTS)/5_4_eco_vt.odb,$(FLOW_RESULTS)/5_3_eco_vt.odb $(FLOW_RESULTS)/5_3_eco_vt.spef $(FLOW_SDC) $(FLOW_COMMON) flow/eco_vt.tcl,ECO_START=5_3_eco_vt ECO_SPEF=5_3_eco_vt ECO_SLEW_MARGIN=8 ECO_STAGE=5_4_eco_vt $(FLOW_OPENROAD) flow/eco_vt.tcl)

# Second ECO round on the first one's routed result and its own extraction, routing only the
# nets that it changes (every other wire stays), with small margins and no SRAM margin of its
# own. It is run on its own (make flow-eco-final) and finish does not read it: in run 18 it
# changed 53 nets, and detailed routing stood at 102 markers from its second iteration on
# (68 of them on clock nets, several against the supply rails on M2), through a round of routing
# 8,447 nets in and near them again.
flow-eco-final: flow-eco-post
	$(call flow_stage,$(FLOW_RESULTS)/5_4_eco_final_repaired.odb,$(FLOW_RESULTS)/5_4_eco_vt.odb $(FLOW_RESULTS)/5_3_eco_vt.spef $(FLOW_SDC) $(FLOW_COMMON) flow/eco.tcl,ECO_MODE=func ECO_START=5_4_eco_vt ECO_SPEF=5_3_eco_vt ECO_HOLD_MARGIN=4 ECO_SRAM_HOLD_MARGIN=0 ECO_SLEW_MARGIN=8 ECO_STAGE=5_4_eco_final $(FLOW_OPENROAD) flow/eco.tcl)
	$(call flow_stage,$(FLOW_RESULTS)/5_5_eco_final_shift_repaired.odb,$(FLOW_RESULTS)/5_4_eco_final_repaired.odb $(FLOW_RESULTS)/5_3_eco_vt.spef $(FLOW_SDC) $(FLOW_COMMON) flow/eco.tcl,ECO_MODE=shift ECO_START=5_4_eco_final_repaired ECO_SPEF=5_3_eco_vt ECO_HOLD_MARGIN=4 ECO_SRAM_HOLD_MARGIN=0 ECO_SLEW_MARGIN=8 ECO_STAGE=5_5_eco_final_shift $(FLOW_OPENROAD) flow/eco.tcl)
	$(call flow_stage,$(FLOW_RESULTS)/5_5_eco_final_shift.odb,$(FLOW_RESULTS)/5_5_eco_final_shift_repaired.odb $(FLOW_COMMON) flow/eco_route.tcl,ECO_STAGE=5_5_eco_final_shift ECO_ROUTE_SCOPE=changed FLOW_THREADS=$(ROUTE_THREADS) $(FLOW_OPENROAD) flow/eco_route.tcl)

flow-finish: flow-eco-post
	$(call flow_stage,$(FLOW_RESULTS)/6_final.odb,$(FLOW_RESULTS)/5_4_eco_vt.odb $(FLOW_SDC) $(FLOW_COMMON) flow/finish.tcl,$(FLOW_OPENROAD) flow/finish.tcl)

# CI: the flow through global placement, the floorplan check and the early sign-off run
flow-ci: flow-place check-floorplan check-floorplan-bad flow-early

check-floorplan: flow-place
	FLOW_BUILD=$(FLOW_BUILD) $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# The check must reject a database with one pin moved off its planned edge.
check-floorplan-bad: flow-place
	@if FLOW_BUILD=$(FLOW_BUILD) CHECK_EDIT=tests/cases/floorplan_pin_moved.tcl \
	    $(FLOW_OPENROAD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1; then \
	    echo "floorplan check passed a moved pin"; exit 1; \
	else \
	    grep '^FAIL' $(FLOW_LOGS)/check_floorplan_bad.log; echo "floorplan check rejected the moved pin, as it must"; \
	fi

# The flow must stop on a constraint that matches nothing and on an unclocked register.
check-flow-bad: flow-place
	@for case in func_unmatched func_unconstrained; do \
	    if FLOW_BUILD=$(FLOW_BUILD) FLOW_STAGE=3_place CHECK_SDC=tests/cases/$$case.sdc \
	        $(FLOW_OPENROAD) flow/check_sdc.tcl > $(FLOW_LOGS)/check_$$case.log 2>&1; then \
	        echo "the flow accepted tests/cases/$$case.sdc"; exit 1; \
	    fi; \
	    grep -E 'ERROR FLW' $(FLOW_LOGS)/check_$$case.log; \
	done; echo "the flow rejected both bad constraint files, as it must"

flow-early: flow-place
	signoff run signoff/elmira_dsm.toml --early $(FLOW_RESULTS)/3_place.odb -j 4 --out build/signoff/early

flow-clean:
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_HASHES) $(FLOW_BUILD)/reports

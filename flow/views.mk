# Hand-off views of the finished layout, each from an OpenROAD session of its own. The small
# text views are committed in views/, and sign-off compares them with the ones built here.

VIEWS_DIR := $(FLOW_BUILD)/views
VIEWS_FINAL := $(FLOW_RESULTS)/6_final.odb
VIEWS_PARASITICS := $(FLOW_RESULTS)/6_final.spef
VIEWS_COMMITTED := elmira_dsm.lef elmira_dsm_SS.lib elmira_dsm_TT.lib elmira_dsm_FF.lib elmira_dsm_pins.txt \
    trunk_SS.rpt trunk_FF.rpt
VIEWS_RUN := FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=4 $(FLOW_OPENROAD)

# The views follow the finish stage. With VIEWS_AFTER= they are built from finished files that
# are already in the results folder, and no layout stage runs.
VIEWS_AFTER ?= flow-finish

.PHONY: views-build views-commit check-views check-views-bad check-views-lef-bad

views-build: $(VIEWS_AFTER)
	@for file in 6_final.odb 6_final.spef 6_final.gds 6_final.v 6_final_pg.v; do \
	    test -s $(FLOW_RESULTS)/$$file || { echo "no $(FLOW_RESULTS)/$$file from the finish stage"; exit 1; }; \
	done
	$(call flow_stage,$(VIEWS_DIR)/elmira_dsm.lef,$(VIEWS_FINAL) $(FLOW_SETUP) flow/view_lef.tcl scripts/check_views_lef.tcl,$(FLOW_OPENROAD) flow/view_lef.tcl && $(FLOW_OPENROAD) scripts/check_views_lef.tcl)
	$(call flow_stage,$(VIEWS_DIR)/elmira_dsm_SS.lib,$(VIEWS_FINAL) $(VIEWS_PARASITICS) constraints/func.sdc $(FLOW_SETUP) flow/views.tcl,FLOW_CORNER=SS $(FLOW_OPENROAD) flow/views.tcl)
	$(call flow_stage,$(VIEWS_DIR)/elmira_dsm_TT.lib,$(VIEWS_FINAL) $(VIEWS_PARASITICS) constraints/func.sdc $(FLOW_SETUP) flow/views.tcl,FLOW_CORNER=TT $(FLOW_OPENROAD) flow/views.tcl)
	$(call flow_stage,$(VIEWS_DIR)/elmira_dsm_FF.lib,$(VIEWS_FINAL) $(VIEWS_PARASITICS) constraints/func.sdc $(FLOW_SETUP) flow/views.tcl,FLOW_CORNER=FF $(FLOW_OPENROAD) flow/views.tcl)
	$(call flow_stage,$(VIEWS_DIR)/elmira_dsm_pins.txt,$(VIEWS_FINAL) $(FLOW_SETUP) flow/view_pins.tcl,$(FLOW_OPENROAD) flow/view_pins.tcl)
	$(call flow_stage,$(VIEWS_DIR)/trunk_SS.rpt,$(VIEWS_FINAL) $(VIEWS_PARASITICS) $(FLOW_SDC) $(FLOW_COMMON) flow/trunk.tcl flow/trunk_report.tcl flow/view_trunk.tcl,FLOW_CORNER=SS $(FLOW_OPENROAD) flow/view_trunk.tcl)
	$(call flow_stage,$(VIEWS_DIR)/trunk_FF.rpt,$(VIEWS_FINAL) $(VIEWS_PARASITICS) $(FLOW_SDC) $(FLOW_COMMON) flow/trunk.tcl flow/trunk_report.tcl flow/view_trunk.tcl,FLOW_CORNER=FF $(FLOW_OPENROAD) flow/view_trunk.tcl)
	$(call flow_stage,$(VIEWS_DIR)/elmira_dsm_func.sdc,$(VIEWS_FINAL) $(VIEWS_PARASITICS) $(FLOW_SDC) $(FLOW_COMMON) flow/view_sdc.tcl,FLOW_MODE=func $(FLOW_OPENROAD) flow/view_sdc.tcl)
	$(call flow_stage,$(VIEWS_DIR)/elmira_dsm_shift.sdc,$(VIEWS_FINAL) $(VIEWS_PARASITICS) $(FLOW_SDC) $(FLOW_COMMON) flow/view_sdc.tcl,FLOW_MODE=shift $(FLOW_OPENROAD) flow/view_sdc.tcl)
	$(call flow_stage,$(FLOW_RESULTS)/6_final_logic.v,$(VIEWS_FINAL) scripts/write_netlist.tcl,CHECK_DB=$(VIEWS_FINAL) CHECK_NETLIST=$(FLOW_RESULTS)/6_final_logic.v $(FLOW_OPENROAD) scripts/write_netlist.tcl)

VIEWS_COMMIT_DIR ?= views

views-commit: views-build
	@mkdir -p $(VIEWS_COMMIT_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) $(VIEWS_COMMIT_DIR)/

# The release build makes the views that sign-off's rebuilt check compares with views/.
signoff: views-build

# Liberty views against the block's own port timing, one corner a session
check-views: views-build
	@mkdir -p $(FLOW_LOGS)
	@status=0; for corner in SS TT FF; do \
	    FLOW_CORNER=$$corner $(VIEWS_RUN) scripts/compare_views.tcl > $(FLOW_LOGS)/compare_views_$$corner.log 2>&1 || status=1; \
	    grep -m 20 -E '^(DIFF|MISSING)' $(FLOW_LOGS)/compare_views_$$corner.log; \
	    grep -E '^(HOLD CUT|NO ARC|FIGURE|PASS|FAIL)' $(FLOW_LOGS)/compare_views_$$corner.log || status=1; \
	    grep -q '^PASS compare_views' $(FLOW_LOGS)/compare_views_$$corner.log || status=1; \
	done; exit $$status

# The comparison must reject an SS view whose dac_lane[16] clock-to-output is 50 ps late, and
# only for that arc.
check-views-bad: views-build
	@mkdir -p $(FLOW_BUILD)/views_bad $(FLOW_LOGS)
	tclsh tests/cases/view_arc_shifted.tcl $(VIEWS_DIR)/elmira_dsm_SS.lib $(FLOW_BUILD)/views_bad/elmira_dsm_SS.lib
	@if FLOW_CORNER=SS VIEW_LIB=$(FLOW_BUILD)/views_bad/elmira_dsm_SS.lib $(VIEWS_RUN) scripts/compare_views.tcl \
	    > $(FLOW_LOGS)/compare_views_bad.log 2>&1; then \
	    echo "compare_views passed a view with one arc 50 ps late"; exit 1; \
	fi
	@grep -E '^(DIFF|MISSING)' $(FLOW_LOGS)/compare_views_bad.log | grep -v -E '^DIFF dac_lane\[16\] clock-to-output (rise|fall) clk_core .* \+(49|50)\.[0-9]+ ps$$' && \
	    { echo "compare_views found more than the shifted arc"; exit 1; } || true
	@grep -E '^DIFF dac_lane\[16\]' $(FLOW_LOGS)/compare_views_bad.log && grep '^FAIL compare_views' $(FLOW_LOGS)/compare_views_bad.log

# The read-back must reject an abstract with an obstruction inside the keep-out.
check-views-lef-bad: views-build
	@mkdir -p $(FLOW_BUILD)/views_bad $(FLOW_LOGS)
	tclsh tests/cases/lef_keepout_obstructed.tcl $(VIEWS_DIR)/elmira_dsm.lef $(FLOW_BUILD)/views_bad/elmira_dsm.lef
	@if VIEW_LEF=$(FLOW_BUILD)/views_bad/elmira_dsm.lef $(VIEWS_RUN) scripts/check_views_lef.tcl \
	    > $(FLOW_LOGS)/check_views_lef_bad.log 2>&1; then \
	    echo "the abstract's read-back passed an obstruction in the keep-out"; exit 1; \
	fi
	@grep '^FAIL views_lef: obstruction on M3' $(FLOW_LOGS)/check_views_lef_bad.log

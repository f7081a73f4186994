# Release 1.2: functional ECO on release 1.1. Both patches go onto a copy of rtl/ and tb/, the
# flow's own synthesis reads the copy, and the changed cones go into 1.1's finished layout.
# Release 1.1's results stay where eco/core_side_reset.mk puts them.

ENTRY_NAME := reset_entry
ENTRY_PATCHES := eco/core_side_reset.patch eco/$(ENTRY_NAME).patch
ENTRY_BUILD := build/eco/$(ENTRY_NAME)
ENTRY_SOURCE := $(ENTRY_BUILD)/source
ENTRY_FLOW := $(ENTRY_BUILD)/flow
ENTRY_RESULTS := $(ENTRY_FLOW)/results
ENTRY_CHECKS := $(ENTRY_BUILD)/checks
ENTRY_CONFIG := signoff/elmira_dsm_1_2.toml

ENTRY_MAKE := $(MAKE) --no-print-directory FLOW_BUILD=$(ENTRY_FLOW)

.PHONY: entry-source entry-synth entry-layout entry-views entry-views-commit entry-checks entry-checks-bad
.PHONY: signoff-1.2 function-1.2 check-reset-skew check-reset-skew-bad

# Patched copy of the RTL and the testbench, with a design file that names it
entry-source:
	@rm -rf $(ENTRY_SOURCE).new && mkdir -p $(ENTRY_SOURCE).new
	@cp -r rtl tb $(ENTRY_SOURCE).new/
	@for patch in $(ENTRY_PATCHES); do \
	    patch -d $(ENTRY_SOURCE).new -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@sed -e 's#"rtl/#"$(ENTRY_SOURCE)/rtl/#' -e 's#"tb/#"$(ENTRY_SOURCE)/tb/#' design.json > $(ENTRY_SOURCE).new/design.json
	@if diff -r -q $(ENTRY_SOURCE).new $(ENTRY_SOURCE) > /dev/null 2>&1; then \
	    rm -rf $(ENTRY_SOURCE).new; echo "$(ENTRY_SOURCE): unchanged"; \
	else \
	    rm -rf $(ENTRY_SOURCE) && mv $(ENTRY_SOURCE).new $(ENTRY_SOURCE) && echo "$(ENTRY_SOURCE): patched copy written"; \
	fi

entry-synth: entry-source
	$(ENTRY_MAKE) flow-synth FLOW_RTL_DIR=$(ENTRY_SOURCE)/rtl

# The edit list compares with release 1.0's synthesis after 1.1's edits, which names every cell
# as 1.1's layout does, and the stages run on 1.1's finished layout
ENTRY_STAGES := ECO_BASE=$(ECO_RESULTS) ECO_BASE_NETLIST=$(RELEASE_RESULTS)/1_synth.v \
    ECO_CONES_INPUTS="$(ECO_RESULTS)/eco_edits.tcl $(ENTRY_RESULTS)/1_synth.synchronizers" \
    ECO_CONES_OPTIONS="--prior eco:$(ECO_RESULTS)/eco_edits.tcl --synchronizers $(ENTRY_RESULTS)/1_synth.synchronizers --rewire" \
    ECO_TAG_ENV=ECO_TAG=entry

entry-layout: entry-synth eco-layout
	$(ENTRY_MAKE) eco-stages $(ENTRY_STAGES)

# Hand-off views of the ECO's layout; make entry-views-commit copies them into views/release_1_2
entry-views: entry-layout
	$(ENTRY_MAKE) views-build VIEWS_AFTER=

entry-views-commit: entry-layout
	$(ENTRY_MAKE) views-commit VIEWS_AFTER= VIEWS_COMMIT_DIR=views/release_1_2

# The project's own checks on the ECO's layout and their failing cases, with the patched RTL
# and testbench. The DAC outputs are idle from the third edge after rst_n falls.
ENTRY_CHECK_ARGS := CHECKS_DB=$(ENTRY_RESULTS)/6_final.odb CHECKS_NETLIST=$(ENTRY_CHECKS)/final/netlist.v \
    CHECKS_OUT=$(ENTRY_CHECKS) CHECKS_MODELS=build/checks/models/asap7_cells.v \
    CHECKS_TWO_STATE_MODELS=build/checks/models/asap7_cells_two_state.v SLVT_AFTER=
ENTRY_CHECK_ENV := DESIGN_JSON=$(ENTRY_SOURCE)/design.json TB_DIR=$(ENTRY_SOURCE)/tb \
    SCAN_REPORT=$(ENTRY_FLOW)/reports/scan_chains.rpt FOUR_STATE_PLUSARGS=+dac_reset_edges=3

$(ENTRY_CHECKS)/final/netlist.v: $(ENTRY_RESULTS)/6_final.odb scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	CHECK_DB=$< CHECK_NETLIST=$@ openroad -no_init -no_splash -exit -threads 1 scripts/write_netlist.tcl

entry-checks: $(ENTRY_CHECKS)/final/netlist.v
	$(ENTRY_CHECK_ENV) $(ENTRY_MAKE) -k $(FINAL_CHECKS) check-reset-skew $(ENTRY_CHECK_ARGS)

entry-checks-bad: $(ENTRY_CHECKS)/final/netlist.v
	$(ENTRY_CHECK_ENV) $(ENTRY_MAKE) -k $(FINAL_CHECKS_BAD) check-reset-skew-bad $(ENTRY_CHECK_ARGS)

# The reset skew run: the clk_core side of the APB registers sees the fall of rst_n late. It
# passes on release 1.2 and fails on release 1.1, which it runs with the same testbench.
SKEW_TB := $(ENTRY_SOURCE)/tb/elmira_dsm_reset_skew_tb.sv

check-reset-skew: entry-source
	DESIGN_JSON=$(ENTRY_SOURCE)/design.json TB=$(SKEW_TB) CHECK_OUT=$(ENTRY_CHECKS)/reset_skew/release_1_2 \
	    bash scripts/reset_skew.sh

check-reset-skew-bad: entry-source eco-source
	@mkdir -p $(ENTRY_CHECKS)/reset_skew
	@if DESIGN_JSON=$(ECO_SOURCE)/design.json TB=$(SKEW_TB) CHECK_OUT=$(ENTRY_CHECKS)/reset_skew/release_1_1 \
	    bash scripts/reset_skew.sh > $(ENTRY_CHECKS)/reset_skew/release_1_1.log 2>&1; then \
	    echo "reset skew run passed on release 1.1"; exit 1; \
	fi
	@grep -m3 '^RESET_SKEW FAIL' $(ENTRY_CHECKS)/reset_skew/release_1_1.log && \
	    grep '^FAIL reset_skew' $(ENTRY_CHECKS)/reset_skew/release_1_1.log

# Release 1.2's RTL and testbench through the function checks
function-1.2: entry-source
	signoff run $(ENTRY_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/function_1_2

# Release 1.2: the layout, its views, the whole sign-off and the own checks, each part run
signoff-1.2: entry-views
	@status=0; \
	signoff run $(ENTRY_CONFIG) -j 6 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/elmira_dsm_1_2 || status=1; \
	$(MAKE) --no-print-directory entry-checks || status=1; \
	$(MAKE) --no-print-directory entry-checks-bad || status=1; \
	exit $$status

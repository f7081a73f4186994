# Project checks beside sign-off. Each check-X target fails on a miss or when it cannot run,
# and each check-X-bad target passes only if its check fails on a bad case from tests/cases.

CHECKS_OUT ?= build/checks
CHECKS_DB ?= build/flow/results/3_place.odb
CHECKS_NETLIST ?= build/flow/results/1_synth.v
CHECKS_OPENROAD := openroad -no_init -no_splash -exit -threads 1
CHECKS_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_MODELS := $(CHECKS_OUT)/models/asap7_cells.v
CHECKS_TWO_STATE_MODELS := $(CHECKS_OUT)/models/asap7_cells_two_state.v
CHECKS_LIBERTY = $(foreach vt,LVT SLVT RVT,$(wildcard $(CHECKS_LIB)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))

.PHONY: checks checks-bad check-models
.PHONY: check-four-state check-four-state-netlist check-four-state-bad-reset check-four-state-bad-model
.PHONY: check-slvt-share check-slvt-share-bad
.PHONY: check-scan-flush check-scan-flush-bad
.PHONY: check-gated-power check-gated-power-bad
.PHONY: check-trunk check-trunk-bad
.PHONY: check-synth-repeat check-synth-repeat-bad

checks: check-four-state check-four-state-netlist check-slvt-share check-scan-flush check-gated-power

checks-bad: check-four-state-bad-reset check-four-state-bad-model check-slvt-share-bad check-scan-flush-bad \
    check-gated-power-bad

# Cell models for netlist simulation from the TT Liberty of every Vt. Icarus gets four-state
# models beside the own ones in tests/models, Verilator plain two-state ones for every cell.
check-models: $(CHECKS_MODELS) $(CHECKS_TWO_STATE_MODELS)

$(CHECKS_MODELS): scripts/liberty_models.py tests/models/asap7_cells.v
	@mkdir -p $(dir $@)
	python3 scripts/liberty_models.py --skip tests/models/asap7_cells.v --output $@ $(CHECKS_LIBERTY)

$(CHECKS_TWO_STATE_MODELS): scripts/liberty_models.py
	@mkdir -p $(dir $@)
	python3 scripts/liberty_models.py --two-state --output $@ $(CHECKS_LIBERTY)

# Four-state run after reset
check-four-state:
	CHECK_OUT=$(CHECKS_OUT)/four_state/rtl bash scripts/four_state.sh

check-four-state-netlist: $(CHECKS_MODELS) $(CHECKS_NETLIST)
	NETLIST=$(CHECKS_NETLIST) PLUSARGS=+netlist CHECK_OUT=$(CHECKS_OUT)/four_state/netlist bash scripts/four_state.sh

check-four-state-bad-reset:
	@mkdir -p $(CHECKS_OUT)/four_state
	@if PLUSARGS=+skip_reset CHECK_OUT=$(CHECKS_OUT)/four_state/bad_reset bash scripts/four_state.sh \
	    > $(CHECKS_OUT)/four_state/bad_reset.log 2>&1; then \
	    echo "four_state passed a run without reset"; exit 1; \
	fi
	@grep -m1 -E '^(UNKNOWN|APB)' $(CHECKS_OUT)/four_state/bad_reset.log && \
	    grep '^FAIL four_state: a control output' $(CHECKS_OUT)/four_state/bad_reset.log

check-four-state-bad-model:
	@mkdir -p $(CHECKS_OUT)/four_state
	@if MODELS="tests/models/asap7_cells.v tests/models/fakeram_256x128.v tests/cases/fakeram_256x64_undriven.v" \
	    CHECK_OUT=$(CHECKS_OUT)/four_state/bad_model bash scripts/four_state.sh \
	    > $(CHECKS_OUT)/four_state/bad_model.log 2>&1; then \
	    echo "four_state passed output banks that never drive their read data"; exit 1; \
	fi
	@grep -m1 '^UNKNOWN' $(CHECKS_OUT)/four_state/bad_model.log && \
	    grep '^FAIL four_state: a control output' $(CHECKS_OUT)/four_state/bad_model.log

# SLVT share of the standard cells
check-slvt-share:
	CHECK_DB=$(CHECKS_DB) $(CHECKS_OPENROAD) scripts/slvt_share.tcl

check-slvt-share-bad:
	@mkdir -p $(CHECKS_OUT)
	@if CHECK_DB=$(CHECKS_DB) CHECK_EDIT=tests/cases/slvt_over_limit.tcl $(CHECKS_OPENROAD) scripts/slvt_share.tcl \
	    > $(CHECKS_OUT)/slvt_share_bad.log 2>&1; then \
	    echo "slvt_share passed a database with every inverter, NOR2 and AO21 in SLVT"; exit 1; \
	fi
	@grep '^FAIL slvt_share: .* SLVT is above' $(CHECKS_OUT)/slvt_share_bad.log

# Scan flush through the 16 chains
check-scan-flush: $(CHECKS_MODELS)
	CHECK_DB=$(CHECKS_DB) CHECK_OUT=$(CHECKS_OUT)/scan_flush/good bash scripts/scan_flush.sh

check-scan-flush-bad: $(CHECKS_MODELS)
	@mkdir -p $(CHECKS_OUT)/scan_flush
	@if CHECK_DB=$(CHECKS_DB) CHECK_EDIT=tests/cases/scan_inputs_swapped.tcl \
	    CHECK_OUT=$(CHECKS_OUT)/scan_flush/bad bash scripts/scan_flush.sh \
	    > $(CHECKS_OUT)/scan_flush/bad.log 2>&1; then \
	    echo "scan_flush passed a netlist with two scan inputs swapped"; exit 1; \
	fi
	@grep -m1 '^MISMATCH' $(CHECKS_OUT)/scan_flush/bad.log && \
	    grep '^FAIL scan_flush: a chain' $(CHECKS_OUT)/scan_flush/bad.log

# Standard-cell power gated against full load
check-gated-power: $(CHECKS_TWO_STATE_MODELS)
	CHECK_DB=$(CHECKS_DB) CHECK_OUT=$(CHECKS_OUT)/gated_power bash scripts/gated_power.sh

# The full-load window taken as the gated one, where nothing is gated
check-gated-power-bad: $(CHECKS_TWO_STATE_MODELS)
	@mkdir -p $(CHECKS_OUT)
	@if CHECK_DB=$(CHECKS_DB) CHECK_OUT=$(CHECKS_OUT)/gated_power/bad CHECK_BUILD=$(CHECKS_OUT)/gated_power \
	    GATED_WINDOW="full_load_start_ns full_load_end_ns" \
	    bash scripts/gated_power.sh > $(CHECKS_OUT)/gated_power_bad.log 2>&1; then \
	    echo "gated_power passed a gated window in which every region runs"; exit 1; \
	fi
	@grep '^FIGURE gated_power_pct' $(CHECKS_OUT)/gated_power_bad.log && \
	    grep '^FAIL gated_power: gated power is' $(CHECKS_OUT)/gated_power_bad.log

# Clock insertion and skew from the hand-off trunk report, one corner a session
TRUNK_STAGE ?= 6_final
TRUNK_RUN = FLOW_BUILD=$(FLOW_BUILD) FLOW_STAGE=$(TRUNK_STAGE) FLOW_THREADS=4 $(FLOW_OPENROAD) flow/trunk.tcl

check-trunk:
	@mkdir -p $(CHECKS_OUT)/trunk
	@status=0; for corner in SS FF; do \
	    FLOW_CORNER=$$corner $(TRUNK_RUN) > $(CHECKS_OUT)/trunk/$$corner.log 2>&1 || status=1; \
	    grep -E '^(MISS|insertion and skew within)|ERROR' $(CHECKS_OUT)/trunk/$$corner.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL trunk: clock targets missed or not measured"; exit 1; fi; \
	echo "PASS trunk: insertion and skew within the targets at SS and FF"

# Ten buffers ahead of gate S2, so that its region sees the clock about 200 ps late. The
# skew must then read over 150 ps, well clear of the layout's own.
check-trunk-bad:
	@mkdir -p $(CHECKS_OUT)/trunk
	@if FLOW_CORNER=SS TRUNK_EDIT=tests/cases/trunk_tap_delayed.tcl TRUNK_REPORT=$(CHECKS_OUT)/trunk/bad.rpt \
	    $(TRUNK_RUN) > $(CHECKS_OUT)/trunk/bad.log 2>&1; then \
	    echo "the trunk report passed a gate delayed by ten buffers"; exit 1; \
	fi
	@grep -E '^MISS clk_core skew' $(CHECKS_OUT)/trunk/bad.rpt | \
	    awk '{print} $$4 > 150 {found = 1} END {exit !found}' || \
	    { echo "the delayed gate did not show as more than 150 ps of skew"; exit 1; }

# Synthesis again in a folder of its own; its netlist must equal the flow's
SYNTH_REPEAT := $(CHECKS_OUT)/synth_repeat

check-synth-repeat: flow-synth
	@rm -rf $(SYNTH_REPEAT) && mkdir -p $(SYNTH_REPEAT)
	FLOW_BUILD=$(SYNTH_REPEAT) FLOW_THREADS=$(FLOW_THREADS) yosys -q -l $(SYNTH_REPEAT)/yosys.log -c flow/synth.tcl
	bash scripts/compare_netlists.sh $(FLOW_RESULTS)/1_synth.v $(SYNTH_REPEAT)/results/1_synth.v

check-synth-repeat-bad: flow-synth
	@mkdir -p $(CHECKS_OUT)/synth_repeat_bad
	bash tests/cases/netlist_alias_renamed.sh $(FLOW_RESULTS)/1_synth.v $(CHECKS_OUT)/synth_repeat_bad/1_synth.v
	@if bash scripts/compare_netlists.sh $(FLOW_RESULTS)/1_synth.v $(CHECKS_OUT)/synth_repeat_bad/1_synth.v \
	    > $(CHECKS_OUT)/synth_repeat_bad.log 2>&1; then \
	    echo "synth_repeat passed a netlist with one buffer input renamed"; exit 1; \
	fi
	@grep '^FAIL synth_repeat: the netlists differ in 2 lines' $(CHECKS_OUT)/synth_repeat_bad.log

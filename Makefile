# elmira-dsm: reference model, sign-off checks and the implementation flow

SIGNOFF_CONFIG := signoff/elmira_dsm.toml
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include flow/views.mk
-include scripts/checks.mk
include eco/core_side_reset.mk
include eco/reset_entry.mk

.PHONY: test reference reference-vectors function function-1.1 early signoff signoff-1.0 views clean picture

# CI: model, function checks of release 1.0 and of the latest release, the flow through global
# placement and the early sign-off run
test: reference function function-1.2 check-reset-skew check-reset-skew-bad flow-ci check-four-state \
    check-four-state-bad-reset check-slvt-share check-slvt-share-bad check-synth-repeat check-synth-repeat-bad

# reference model, schedule tables and their planted faults
reference:
	python3 -m model.check

reference-vectors:
	python3 -m model.vectors

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/function

# the same on release 1.1's patched RTL and testbench
function-1.1: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(SIGNOFF_OUT)/function_1_1

early: flow-early

# The whole sign-off on the finished layout, then the project's own checks on it and their
# bad cases. Every part runs, and the target fails if any of them fails.
FINAL_CHECKS := check-trunk check-slvt-share check-gated-power check-scan-flush check-four-state \
    check-four-state-netlist
FINAL_CHECKS_BAD := check-trunk-bad check-slvt-share-bad check-gated-power-bad check-scan-flush-bad \
    check-four-state-bad-reset check-four-state-bad-model
# The four-state run reads the finished netlist without taps, fill and decaps, which have no
# simulation model (scripts/write_netlist.tcl); the finish stage's 6_final.v holds them.
FINAL_NETLIST := build/checks/final/netlist.v
FINAL_DB := CHECKS_DB=$(FLOW_RESULTS)/6_final.odb CHECKS_NETLIST=$(FINAL_NETLIST)

$(FINAL_NETLIST): $(FLOW_RESULTS)/6_final.odb scripts/write_netlist.tcl
	@mkdir -p $(dir $@)
	CHECK_DB=$< CHECK_NETLIST=$@ openroad -no_init -no_splash -exit -threads 1 scripts/write_netlist.tcl

# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which the record check compares against.
SIGNOFF_FLAGS ?=

# make signoff builds and signs off the latest release, with every ECO before it
signoff: signoff-1.2

signoff-1.0: flow-finish
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 6 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/elmira_dsm || status=1; \
	$(MAKE) -k $(FINAL_CHECKS) $(FINAL_DB) || status=1; \
	$(MAKE) -k $(FINAL_CHECKS_BAD) $(FINAL_DB) || status=1; \
	exit $$status

views: views-commit

clean:
	rm -rf build/flow build/signoff build/checks build/eco

# The SLVT share is judged on the placed database unless another is named (SLVT_AFTER=)
SLVT_AFTER ?= flow-place
check-slvt-share check-slvt-share-bad: $(SLVT_AFTER)

# layout picture for the README, from the newest placed or routed database
PICTURE_DB ?= $(FLOW_RESULTS)/3_place.odb

picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=build/picture/boxes.txt openroad -no_init -exit scripts/layout_picture.tcl
	PICTURE_BOXES=build/picture/boxes.txt PICTURE_OUT=doc/layout.png klayout -zz -r scripts/layout_picture.py

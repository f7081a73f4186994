#!/usr/bin/env bash
# Icarus sweep of STATUS reads across an rst_n fall that reaches the APB core side late
set -uo pipefail
cd "$(dirname "$0")/.."

out=${CHECK_OUT:-build/checks/reset_skew}
tb=${TB:-tb/elmira_dsm_reset_skew_tb.sv}
models=${MODELS:-tests/models/asap7_cells.v tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v}
limit=${CHECK_TIMEOUT:-900}
design_json=${DESIGN_JSON:-design.json}

fail() {
    echo "FAIL reset_skew: $*"
    exit 1
}

# tools and inputs
for tool in iverilog vvp timeout python3; do
    command -v "$tool" >/dev/null || fail "no $tool"
done
[ -f "$tb" ] || fail "no testbench $tb"
[ -f "$design_json" ] || fail "no file list $design_json"
for model in $models; do
    [ -f "$model" ] || fail "no model $model"
done
design=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") ||
    fail "$design_json unreadable"
[ -n "$design" ] || fail "no design files in $design_json"
for file in $design; do
    [ -f "$file" ] || fail "no design file $file"
done
mkdir -p "$out" || fail "cannot create $out"
echo "reset_skew: RTL of $design_json, testbench $tb"

# shellcheck disable=SC2086
iverilog -g2012 -I tests -o "$out/reset_skew.vvp" -s elmira_dsm_reset_skew_tb "$tb" $models $design \
    > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "iverilog stopped"; }

timeout "$limit" vvp -n "$out/reset_skew.vvp" > "$out/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "no end after $limit s"
grep -E '^RESET_SKEW (FAIL|SUMMARY)' "$out/run.log" | head -80
[ $status -eq 0 ] || fail "vvp exit status $status"
grep -q '^RESET_SKEW SUMMARY ' "$out/run.log" || fail "no summary in $out/run.log"
last=$(grep '^RESET_SKEW ' "$out/run.log" | tail -n 1)
[ "$last" = "RESET_SKEW PASS" ] || fail "a read ended wrongly, or the run is incomplete (see $out/run.log)"
grep -q '^RESET_SKEW FAIL' "$out/run.log" && fail "failure lines before the pass line in $out/run.log"
echo "PASS reset_skew"

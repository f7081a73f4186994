#!/usr/bin/env bash
# Icarus four-state run after reset, on the RTL or on the netlist in NETLIST
set -uo pipefail
cd "$(dirname "$0")/.."

out=${CHECK_OUT:-build/checks/four_state}
netlist=${NETLIST:-}
models=${MODELS:-tests/models/asap7_cells.v tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v}
plusargs="${PLUSARGS:-} ${FOUR_STATE_PLUSARGS:-}"
limit=${CHECK_TIMEOUT:-3600}
design_json=${DESIGN_JSON:-design.json}
mkdir -p "$out"

fail() {
    echo "FAIL four_state: $*"
    exit 1
}

# design or netlist
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "no netlist $netlist"
    cells=build/checks/models/asap7_cells.v
    [ -f "$cells" ] || fail "no cell models in $cells (make check-models)"
    design="$netlist $cells"
    echo "four_state: netlist $netlist"
else
    design=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") ||
        fail "$design_json unreadable"
    echo "four_state: RTL of $design_json"
fi

command -v iverilog >/dev/null || fail "no iverilog"
# shellcheck disable=SC2086
iverilog -g2012 -I tests -o "$out/four_state.vvp" -s four_state_tb tests/four_state_tb.sv $models $design \
    > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "iverilog stopped"; }

# shellcheck disable=SC2086
timeout "$limit" vvp -n "$out/four_state.vvp" $plusargs > "$out/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "no end after $limit s"
grep -E '^(UNKNOWN|APB|FIGURE)' "$out/run.log" | head -40
[ $status -eq 0 ] || fail "vvp exit status $status"
grep -q '^FIGURE four_state_unknown_samples ' "$out/run.log" || fail "no figure in $out/run.log"
grep -q '^FOUR_STATE PASS$' "$out/run.log" || fail "a control output is unknown after reset, or the run is incomplete"
echo "PASS four_state"

#!/usr/bin/env bash
# Scan flush of the 16 chains on the netlist of a stitched database
set -uo pipefail
cd "$(dirname "$0")/.."

database=${CHECK_DB:-build/flow/results/3_place.odb}
report=${SCAN_REPORT:-build/flow/reports/scan_chains.rpt}
out=${CHECK_OUT:-build/checks/scan_flush}
limit=${CHECK_TIMEOUT:-3600}
cells=build/checks/models/asap7_cells.v
mkdir -p "$out"

fail() {
    echo "FAIL scan_flush: $*"
    exit 1
}

[ -f "$database" ] || fail "no database $database"
[ -f "$report" ] || fail "no chain report $report"
[ -f "$cells" ] || fail "no cell models in $cells (make check-models)"
echo "scan_flush: $database, chains from $report${CHECK_EDIT:+, edited by $CHECK_EDIT}"

CHECK_DB=$database CHECK_NETLIST=$out/netlist.v \
    openroad -no_init -no_splash -exit -threads 1 scripts/write_netlist.tcl > "$out/netlist.log" 2>&1 ||
    { tail -5 "$out/netlist.log"; fail "netlist not written"; }

# chain lengths: the report's rows are chain, region, clock, flops
awk '$1 ~ /^[0-9]+$/ && NF == 4 { printf "%x\n", $4; chains++; total += $4; if ($1 != chains - 1) bad = 1 }
     END { if (chains != 16 || bad) exit 1; print total > "/dev/stderr" }' "$report" \
    > "$out/chains.hex" 2> "$out/chain_total" || fail "$report does not list chains 0 to 15"
scan_flops=$(grep -cE '^\s*SDFHx[0-9]_ASAP7_75t_[A-Z]+ ' "$out/netlist.v")
chained=$(cat "$out/chain_total")
echo "FIGURE scan_flops $scan_flops"
[ "$scan_flops" -eq "$chained" ] || fail "$scan_flops scan flops in the netlist, $chained in the chains"

command -v iverilog >/dev/null || fail "no iverilog"
iverilog -g2012 -I tests -o "$out/scan_flush.vvp" -s scan_flush_tb tests/scan_flush_tb.sv tests/models/*.v \
    "$cells" "$out/netlist.v" > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "iverilog stopped"; }
timeout "$limit" vvp -n "$out/scan_flush.vvp" +chains="$out/chains.hex" > "$out/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "no end after $limit s"
grep -E '^(MISMATCH|FIGURE|SCAN_FLUSH)' "$out/run.log" | head -30
[ $status -eq 0 ] || fail "vvp exit status $status"
grep -q '^SCAN_FLUSH PASS$' "$out/run.log" || fail "a chain does not shift its pattern through"
echo "PASS scan_flush"

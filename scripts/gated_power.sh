#!/usr/bin/env bash
# Standard-cell power with every region gated against full load, from the workload activity
set -uo pipefail
cd "$(dirname "$0")/.."

database=${CHECK_DB:-build/flow/results/3_place.odb}
out=${CHECK_OUT:-build/checks/gated_power}
build=${CHECK_BUILD:-$out}
limit_pct=${GATED_LIMIT_PCT:-15}
full_window=${FULL_WINDOW:-full_load_start_ns full_load_end_ns}
gated_window=${GATED_WINDOW:-gated_start_ns gated_end_ns}
cells=build/checks/models/asap7_cells_two_state.v
bench=${TB_DIR:-tb}
openroad="openroad -no_init -no_splash -exit -threads 1"
mkdir -p "$out" "$build"

fail() {
    echo "FAIL gated_power: $*"
    exit 1
}

[ -f "$database" ] || fail "no database $database"
[ -f "$cells" ] || fail "no cell models in $cells (make check-models)"
echo "gated_power: netlist and parasitics of $database"

# Gate-level workload run, rebuilt only when the database or a source changed
stamp=$(cat "$database" tests/power_trace.sv tests/models/fakeram_*.v "$cells" "$bench"/*.sv | sha256sum | cut -c1-16)
if [ "$(cat "$build/build.stamp" 2>/dev/null)" != "$stamp" ]; then
    rm -f "$build/build.stamp"
    CHECK_DB=$database CHECK_NETLIST=$build/netlist.v $openroad scripts/write_netlist.tcl > "$build/netlist.log" 2>&1 ||
        { tail -5 "$build/netlist.log"; fail "netlist not written"; }
    verilator --binary --timing --trace-saif -Wno-fatal -Wno-lint -Wno-style -O1 --top-module power_trace \
        -Mdir "$build/obj" -j 3 --build-jobs 3 --output-groups 24 \
        "$bench"/elmira_dsm_ref_pkg.sv "$bench"/elmira_dsm_tb.sv tests/power_trace.sv \
        tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v "$cells" "$build/netlist.v" \
        > "$build/build.log" 2>&1 || { grep -m5 '%Error' "$build/build.log"; fail "verilator stopped"; }
    echo "$stamp" > "$build/build.stamp"
fi
simulation=$build/obj/Vpower_trace

# Windows from the testbench's own figures
timeout 1800 "$simulation" +test=workload > "$out/workload.log" 2>&1 || fail "workload run failed, see $out/workload.log"
grep -q '^BENCH PASS' "$out/workload.log" || fail "the workload run on the netlist does not pass"
figure() {
    awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$out/workload.log" | tail -1
}

run_window() {
    local name=$1 from=$2 to=$3
    rm -f "$out/$name.power.outside_trees"
    [ -n "$from" ] && [ -n "$to" ] || fail "no figures for the $name window in $out/workload.log"
    timeout 1800 "$simulation" +test=workload +trace_from_ns="$from" +trace_to_ns="$to" \
        +trace_file="$out/$name.raw.saif" > "$out/$name.log" 2>&1
    grep -q "^TRACE $out/$name.raw.saif" "$out/$name.log" || fail "no trace of the $name window, see $out/$name.log"

    python3 scripts/saif_activity.py "$out/$name.raw.saif" "$out/$name.activity" "$from" ||
        fail "SAIF of the $name window unreadable"

    CHECK_DB=$database POWER_ACTIVITY=$out/$name.activity POWER_REPORT=$out/$name.power \
        $openroad scripts/gated_power.tcl > "$out/$name.power.log" 2>&1 ||
        { tail -5 "$out/$name.power.log"; fail "power of the $name window not computed"; }
}

read -r full_from_name full_to_name <<< "$full_window"
read -r gated_from_name gated_to_name <<< "$gated_window"
run_window full_load "$(figure "$full_from_name")" "$(figure "$full_to_name")"
run_window gated "$(figure "$gated_from_name")" "$(figure "$gated_to_name")"

# Total less macros and pads, in mW
standard_cell_mw() {
    awk '$1 == "Total" && NF >= 5 { total = $5 } $1 == "Macro" { macro = $5 } $1 == "Pad" { pad = $5 }
         END { if (total == "") exit 1; printf "%.4f\n", 1000 * (total - macro - pad) }' "$1"
}
macro_mw() {
    awk '$1 == "Macro" { printf "%.4f\n", 1000 * $5 }' "$1"
}
full_mw=$(standard_cell_mw "$out/full_load.power") || fail "no Total line in $out/full_load.power"
gated_mw=$(standard_cell_mw "$out/gated.power") || fail "no Total line in $out/gated.power"
for name in full_load gated; do
    sed "s/^/$name: /" "$out/$name.power.annotation"
done
echo "macros left out: full load $(macro_mw "$out/full_load.power") mW, gated $(macro_mw "$out/gated.power") mW"
echo "FIGURE full_load_power_mw $full_mw"
echo "FIGURE gated_power_mw $gated_mw"
ratio=$(awk -v gated="$gated_mw" -v full="$full_mw" 'BEGIN { if (full <= 0) exit 1; printf "%.2f\n", 100 * gated / full }') ||
    fail "full-load power is not positive"
echo "FIGURE gated_power_pct $ratio"
# Of the gated figure: the clock cells outside the regional trees, which run on while the gates
# are closed (review finding K4). Only a database with a clock tree has them.
if grep -q ' clock_trunk_entry ' "$build/netlist.v"; then
    [ -f "$out/gated.power.outside_trees" ] || fail "the database has a clock tree but no report of its cells outside the trees"
    outside_mw=$(awk 'NF == 5 && $1 ~ /^[0-9]/ { total += $4; cells++; if ($1 + $2 > 0) running++ }
        END { if (cells == 0) exit 1; printf "%.4f %d %d\n", 1000 * total, cells, running }' \
        "$out/gated.power.outside_trees") || fail "no instance lines in $out/gated.power.outside_trees"
    read -r outside_total outside_cells outside_running <<< "$outside_mw"
    echo "FIGURE gated_clock_outside_trees_mw $outside_total ($outside_cells cells, $outside_running switching)"
else
    echo "gated_power: no clock tree in $database, so no figure for the clock cells outside the trees"
fi
awk -v ratio="$ratio" -v limit="$limit_pct" 'BEGIN { exit !(ratio <= limit) }' ||
    fail "gated power is $ratio% of full load, above $limit_pct%"
echo "PASS gated_power: $ratio% of full load, limit $limit_pct%"

#!/usr/bin/env bash
# Two netlists synthesized from one commit must be equal, byte for byte
set -uo pipefail

first=$1
second=$2
for file in "$first" "$second"; do
    if [ ! -s "$file" ]; then
        echo "FAIL synth_repeat: no netlist at $file"
        exit 1
    fi
done

if cmp -s "$first" "$second"; then
    echo "FIGURE synth_repeat_lines $(wc -l < "$first")"
    echo "PASS synth_repeat: the two netlists are equal"
    exit 0
fi
differences=$(diff "$first" "$second")
head -6 <<< "$differences"
echo "FAIL synth_repeat: the netlists differ in $(grep -c '^[<>]' <<< "$differences") lines"
exit 1

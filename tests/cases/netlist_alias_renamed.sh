#!/usr/bin/env bash
# Bad case for the synthesis repeat check: the input net of the first BUFx2 takes another name,
# as when the two runs keep different names on a buffered alias
set -euo pipefail
awk 'done == 0 && /BUFx2_ASAP7_75t_L/ { buffer = 1 }
     done == 0 && buffer && /\.A\(/ { sub(/\.A\(/, ".A(renamed_"); done = 1 }
     { print }' "$1" > "$2"

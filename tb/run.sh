#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=${DESIGN_JSON:-design.json}
work=${TB_WORK:-build/tb}
top=${TB_TOP:-unwrap_tb}
mkdir -p "$work/logs"

# SOURCES
if [ -n "${RTL_FILES:-}" ]; then
  rtl=$RTL_FILES
  includes=$(for file in $rtl; do echo "-I$(dirname "$file")"; done | sort -u)
  runs=""
elif [ -f "$design" ]; then
  rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
  includes=$(python3 -c '
import json, sys
print(" ".join("-I" + d for d in json.load(open(sys.argv[1])).get("inc") or []))' "$design")
  runs=$(python3 -c '
import json, sys
bench = json.load(open(sys.argv[1])).get("bench") or {}
for entry in bench.get("plusargs") or []:
    print(entry)' "$design")
else
  echo "no $design and no RTL_FILES, nothing to build"
  exit 1
fi
[ -z "${TB_RUNS:-}" ] || runs=$TB_RUNS
# The bench also brings behavioural models of the SRAM macro and of the kit's clock gate
bench="$(ls tb/models/*.sv) ${TB_FILES:-tb/unwrap_tb.sv}"
sources=$(for file in $rtl $bench; do echo "$file"; done | awk '!seen[$0]++')

if [ -z "$runs" ]; then
  runs="+test=workload
+test=stalls +seed=1
+test=stalls +seed=2
+test=limits
+test=malformed
+test=weights
+test=half_turn
+test=reset
+test=idle +seed=1
+test=idle +seed=2"
fi

# BUILD
echo "building $work/obj/$top"
if ! verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    -j 4 --top-module "$top" --Mdir "$work/obj" -o "$top" $includes $sources > "$work/logs/build.log" 2>&1; then
  tail -20 "$work/logs/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUNS
passed=0
failed=0
total_start=$EPOCHREALTIME
while IFS= read -r plusargs; do
  [ -n "$plusargs" ] || continue
  # A path in a plusarg keeps its last part in the run's name, as in sign-off
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g' -e 's#=[^,]*/#=#g')
  log="$work/logs/$name.log"
  start=$EPOCHREALTIME
  "$work/obj/$top" $plusargs ${TB_PLUSARGS:-} +period_ns=0.889 > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { print b - a }')
  # Verilator closes with lines of its own that begin with a dash
  verdict=$(grep -v '^- ' "$log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
    passed=$((passed + 1))
    printf '%-26s pass  %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-26s FAIL  %6.1f s  (exit %d, %s)\n' "$name" "$seconds" "$status" "$log"
    grep -m 3 '^ERROR' "$log"
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done <<< "$runs"
awk -v a="$total_start" -v b="$EPOCHREALTIME" 'BEGIN { printf "all runs: %.1f s\n", b - a }'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

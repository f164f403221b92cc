#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${WORK_DIR:-$root/build/unit/stencil_mode}
cases=${CASES:-build/cases}
rm -rf "$work"
mkdir -p "$work"
cd "$root"

for tool in sby verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "stencil_mode: FAIL, $tool is not on PATH"
    exit 1
  fi
done

failures=0

# PROOF ON TWO COPIES OF THE STENCIL

python3 "$here/copies.py" rtl/unwrap_stencil.sv "$work" || { echo "stencil_mode: FAIL"; exit 1; }
cp "$here/miter.sv" rtl/unwrap_delay_line.sv "$work/"

# Run one job and print the verdict that its log ends with
solve() {
  local name=$1 mode=$2 depth=$3 defines=$4
  cat > "$work/$name.sby" <<END
[options]
mode $mode
depth $depth

[engines]
smtbmc yices

[script]
read_slang $defines unwrap_delay_line.sv stencil_as_built.sv stencil_every_input.sv miter.sv --top stencil_mode_miter
prep -top stencil_mode_miter

[files]
$work/unwrap_delay_line.sv
$work/stencil_as_built.sv
$work/stencil_every_input.sv
$work/miter.sv
END
  (cd "$work" && sby -f "$name.sby" > "$name.log" 2>&1)
  grep -o 'DONE ([A-Z]*' "$work/$name.log" | tail -1 | cut -d'(' -f2
}

verdict=$(solve prove prove 4 "")
if [ "$verdict" = PASS ]; then
  echo "proof under the contract: pass"
else
  echo "proof under the contract: ${verdict:-no verdict}, see $work/prove.log"
  failures=$((failures + 1))
fi

verdict=$(solve without_first_rule bmc 10 "-D WITHOUT_FIRST_RULE")
if [ "$verdict" = FAIL ]; then
  echo "without the rule on in_first: counterexample, as expected"
else
  echo "without the rule on in_first: ${verdict:-no verdict}, expected a counterexample, see $work/without_first_rule.log"
  failures=$((failures + 1))
fi

# CONTRACT ON THE BENCH RUNS

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
runs=$(python3 -c '
import json, sys
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry.replace("build/cases", sys.argv[1]))' "$cases") || exit 1

# Build the bench with the contract's monitor bound into the stencil
build() {
  local name=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    -j 4 --top-module unwrap_tb --Mdir "$work/$name" -o unwrap_tb -Irtl "$@" tb/models/fakeram_256x128.sv \
    tb/models/ICGx1_ASAP7_75t_R.sv tb/unwrap_tb.sv "$here/stencil_contract.sv" > "$work/$name.build.log" 2>&1 \
    || { echo "$name: build failed, see $work/$name.build.log"; return 1; }
}

# Print the breaches of one run, or nothing where the monitor saw no in_first
breaches() {
  local log=$1
  grep '^CONTRACT edges' "$log" | awk -F', ' '$2 != "in_first 0" { split($3, word, " "); print word[2] }'
}

log_name() {
  echo "$work/$(echo "$1" | sed -e 's/^+//' -e 's/ +/,/g' -e 's#=[^,]*/#=#g').log"
}

# The two builds run side by side, and so do the runs, whose verdicts are read after the last has ended.
mkdir -p "$work/short_r"
sed -e 's/localparam int END_R = 1030 + /localparam int END_R = 990 + /' rtl/unwrap_seq.sv > "$work/short_r/unwrap_seq.sv"
build bench $rtl &
bench_build=$!
short_r_build=
if ! cmp -s rtl/unwrap_seq.sv "$work/short_r/unwrap_seq.sv"; then
  build short_r_bench $(echo "$rtl" | sed "s#rtl/unwrap_seq.sv#$work/short_r/unwrap_seq.sv#") &
  short_r_build=$!
fi

bench_built=0
if wait $bench_build; then
  bench_built=1
  while IFS= read -r plusargs; do
    [ -n "$plusargs" ] || continue
    "$work/bench/unwrap_tb" $plusargs +period_ns=0.889 > "$(log_name "$plusargs")" 2>&1 &
  done <<< "$runs"
fi

# A pass R that ends 40 clocks early leaves the group stage busy, which the monitor must report.
# The early end also brings a write to bank r0 in the cycle of a read, and that bank's assertion would stop
# the run before the monitor prints its count, so assertions are off in this run.
short_r_built=0
if [ -n "$short_r_build" ] && wait $short_r_build; then
  short_r_built=1
  "$work/short_r_bench/unwrap_tb" +test=half_turn +period_ns=0.889 +verilator+noassert > "$work/short_r.log" 2>&1 &
fi
wait

if [ $bench_built -eq 1 ]; then
  while IFS= read -r plusargs; do
    [ -n "$plusargs" ] || continue
    log=$(log_name "$plusargs")
    verdict=$(grep -v '^- ' "$log" | grep -v '^CONTRACT' | tail -1)
    count=$(breaches "$log")
    if [ "$verdict" = "BENCH PASS" ] && [ "$count" = 0 ]; then
      echo "$plusargs: $(grep '^CONTRACT edges' "$log" | cut -d' ' -f2-)"
    else
      echo "$plusargs: FAIL (${verdict:-no verdict}, breaches ${count:-not counted}), see $log"
      failures=$((failures + 1))
    fi
  done <<< "$runs"
else
  failures=$((failures + 1))
fi

if [ -z "$short_r_build" ]; then
  echo "short pass R: edit did not apply, the text of unwrap_seq.sv has changed"
  failures=$((failures + 1))
elif [ $short_r_built -eq 1 ]; then
  count=$(breaches "$work/short_r.log")
  if [ -n "$count" ] && [ "$count" != 0 ]; then
    echo "short pass R: $count breaches, as expected"
  else
    echo "short pass R: breaches ${count:-not counted}, expected some, see $work/short_r.log"
    failures=$((failures + 1))
  fi
else
  failures=$((failures + 1))
fi

if [ $failures -eq 0 ]; then
  echo "stencil_mode: pass"
else
  echo "stencil_mode: FAIL"
fi
[ $failures -eq 0 ]

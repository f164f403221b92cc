#!/usr/bin/env bash
# Unit testbench of unwrap_egress: beat order under random stalls, status beat and resets.
set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
here="$repo/tests/unit/egress"
work=${WORK_DIR:-$repo/build/unit/egress}
seed=${SEED:-1}
regions=8
mkdir -p "$work"

verilator --binary -Wall -Wno-fatal --timing -j 4 --Mdir "$work/obj" \
  --top-module tb_unwrap_egress \
  "$rtl/clock_gate.sv" "$repo/tb/models/ICGx1_ASAP7_75t_R.sv" "$rtl/unwrap_egress.sv" "$here/tb_unwrap_egress.sv" \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

# receiver ready percentage, read issue percentage, read latency range, resets
run() {
  local name=$1 ready=$2 issue=$3 low=$4 high=$5 resets=$6
  local folder="$work/$name"
  python3 "$here/beats.py" generate --seed "$seed" --regions "$regions" $resets "$folder"
  "$work/obj/Vtb_unwrap_egress" +words="$folder/words.hex" +status="$folder/status.hex" \
    +cuts="$folder/cuts.txt" +log="$folder/cycles.log" +seed="$seed" +regions="$regions" \
    +ready="$ready" +issue="$issue" +latency_low="$low" +latency_high="$high" > "$folder/sim.log"
  grep -q '^DONE unwrap_egress' "$folder/sim.log" || { cat "$folder/sim.log"; exit 1; }
  echo "$name:"
  python3 "$here/beats.py" check --regions "$regions" $resets "$folder" "$folder/cycles.log"
}

run ready_l5 100 100 5 5 ""
run ready_l7 100 100 7 7 ""
run stalls 70 100 3 12 ""
run sparse 30 50 1 20 ""
run resets 60 80 4 9 --resets

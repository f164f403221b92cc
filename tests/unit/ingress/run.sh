#!/usr/bin/env bash
# Unit testbench of unwrap_ingress against the packet rules of the interface.
set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
here="$repo/tests/unit/ingress"
work=${WORK_DIR:-$repo/build/unit/ingress}
seed=${SEED:-1}
mkdir -p "$work"

python3 "$here/packets.py" generate --seed "$seed" "$work/beats.txt"

verilator --binary -Wall -Wno-fatal --timing -j 4 --Mdir "$work/obj" \
  --top-module tb_unwrap_ingress \
  "$rtl/unwrap_ingress.sv" "$here/tb_unwrap_ingress.sv" \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

# always valid, then random gaps in the input stream
for valid in 100 60 25; do
  log="$work/cycles_$valid.log"
  "$work/obj/Vtb_unwrap_ingress" +beats="$work/beats.txt" +log="$log" +seed="$seed" +valid="$valid" \
    > "$work/sim_$valid.log"
  grep -q '^DONE unwrap_ingress' "$work/sim_$valid.log" || { cat "$work/sim_$valid.log"; exit 1; }
  echo "input valid $valid%:"
  python3 "$here/packets.py" check "$work/beats.txt" "$log"
done

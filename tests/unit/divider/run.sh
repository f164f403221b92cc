#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
here="$repo/tests/unit/divider"
work="$repo/build/unit/divider"
seed=${SEED:-1}
mkdir -p "$work"

python3 "$here/vectors.py" --seed "$seed" "$work/vectors.hex"

verilator --binary -Wall -Wno-fatal --timing -j 4 --Mdir "$work/obj" -I"$rtl" \
  --top-module tb_unwrap_divider \
  "$rtl/unwrap_divider.sv" "$here/tb_unwrap_divider.sv" \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

"$work/obj/Vtb_unwrap_divider" +vectors="$work/vectors.hex" | tee "$work/sim.log"
grep -q '^PASS unwrap_divider' "$work/sim.log"

#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
here="$repo/tests/unit/vector"
work=${WORK_DIR:-$repo/build/unit/vector}
seed=${SEED:-1}
mkdir -p "$work"

python3 "$here/vectors.py" --seed "$seed" "$work/vectors.hex"

verilator --binary -Wall -Wno-fatal --timing -j 4 --Mdir "$work/obj" -I"$rtl" \
  --top-module tb_unwrap_vector \
  "$rtl/unwrap_vector_pkg.sv" "$rtl/unwrap_vector_scale.sv" "$rtl/unwrap_vector_update.sv" \
  "$rtl/unwrap_vector_dot.sv" "$rtl/unwrap_vector.sv" "$here/tb_unwrap_vector.sv" \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

"$work/obj/Vtb_unwrap_vector" +vectors="$work/vectors.hex" | tee "$work/sim.log"
grep -q '^PASS unwrap_vector' "$work/sim.log"

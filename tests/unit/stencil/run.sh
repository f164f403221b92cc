#!/usr/bin/env bash
# Unit testbench of unwrap_stencil against model/stencil.py.
set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
here="$repo/tests/unit/stencil"
work=${WORK_DIR:-$repo/build/unit/stencil}
seed=${SEED:-1}
mkdir -p "$work"

python3 "$here/vectors.py" --seed "$seed" --rtl "$rtl" "$work/vectors.hex"

verilator --binary -Wall -Wno-fatal --timing -j 4 --Mdir "$work/obj" \
  --top-module tb_unwrap_stencil \
  "$rtl/unwrap_stencil_pkg.sv" "$rtl/unwrap_delay_line.sv" "$rtl/unwrap_stencil.sv" "$here/tb_unwrap_stencil.sv" \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

"$work/obj/Vtb_unwrap_stencil" +vectors="$work/vectors.hex" | tee "$work/sim.log"
grep -q '^PASS unwrap_stencil' "$work/sim.log"

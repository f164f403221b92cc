#!/usr/bin/env bash
# Unit testbench of unwrap_dct against model/dct.py.
set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
here="$repo/tests/unit/dct"
work=${WORK_DIR:-$repo/build/dct}
seed=${SEED:-1}
mkdir -p "$work"

sources=()
for name in pkg delay butterfly multiplier swap odd_sum; do
  sources+=("$rtl/unwrap_dct_$name.sv")
done
sources+=("$rtl/unwrap_dct.sv")

python3 "$here/vectors.py" --seed "$seed" --rtl "$rtl" "$work/vectors.hex"

verilator --lint-only -Wall -I"$rtl" --top-module unwrap_dct "${sources[@]}"

verilator --binary -Wall -Wno-fatal --timing -j 4 --Mdir "$work/obj" -I"$rtl" \
  --top-module tb_unwrap_dct \
  "${sources[@]}" "$here/tb_unwrap_dct.sv" \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

"$work/obj/Vtb_unwrap_dct" +vectors="$work/vectors.hex" | tee "$work/sim.log"
grep -q '^PASS unwrap_dct' "$work/sim.log"

# The bench must reject a vector file with one wrong sample.
python3 "$here/vectors.py" --seed "$seed" --rtl "$rtl" --corrupt "$work/corrupt.hex" > /dev/null
"$work/obj/Vtb_unwrap_dct" +vectors="$work/corrupt.hex" > "$work/corrupt.log"
if ! grep -q '^FAIL unwrap_dct' "$work/corrupt.log"; then
  echo "FAIL unwrap_dct: the bench accepted a wrong sample"
  exit 1
fi

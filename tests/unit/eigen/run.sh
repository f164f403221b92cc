#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$repo/rtl}
here="$repo/tests/unit/eigen"
work=${WORK_DIR:-$repo/build/unit/eigen}
seed=${SEED:-1}
mkdir -p "$work"

python3 "$repo/model/gen_eigen_tables.py" --check
python3 "$here/vectors.py" --seed "$seed" "$work/vectors.hex"

verilator --binary -Wall -Wno-fatal --timing -j 4 --Mdir "$work/obj" -I"$rtl" \
  --top-module tb_unwrap_eigen \
  "$rtl/unwrap_eigen_pkg.sv" "$rtl/unwrap_eigen.sv" "$here/tb_unwrap_eigen.sv" \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

"$work/obj/Vtb_unwrap_eigen" +vectors="$work/vectors.hex" | tee "$work/sim.log"
grep -q '^PASS unwrap_eigen' "$work/sim.log"

# The bench must reject a vector file with one wrong result.
python3 "$here/vectors.py" --seed "$seed" --corrupt "$work/corrupt.hex" > /dev/null
if "$work/obj/Vtb_unwrap_eigen" +vectors="$work/corrupt.hex" > "$work/corrupt.log" 2>&1 \
    || ! grep -q 'FAIL unwrap_eigen' "$work/corrupt.log"; then
  echo "FAIL unwrap_eigen: the bench accepted a wrong result"
  exit 1
fi

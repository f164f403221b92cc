#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
model="$root/tb/models/fakeram_256x128.sv"
bench="$here/fakeram_tb.sv"
work="$root/build/unit/sram"
rm -rf "$work"
mkdir -p "$work"

# Build and run one copy of the model, returning the bench's verdict
simulate() {
  local name=$1 source=$2
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint --top-module fakeram_tb \
    --Mdir "$work/$name" -o fakeram_tb "$source" "$bench" > "$work/$name.build.log" 2>&1 \
    || { echo "$name: build failed, see $work/$name.build.log"; return 2; }
  "$work/$name/fakeram_tb" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^SRAM MODEL PASS' "$work/$name.log"; then
    return 0
  fi
  return 1
}

# Apply one edit to a copy of the model and make sure that it took
mutate() {
  local name=$1 pattern=$2
  sed -e "$pattern" "$model" > "$work/$name.sv"
  if cmp -s "$model" "$work/$name.sv"; then
    echo "$name: edit did not apply, the model's text has changed"
    return 1
  fi
}

failures=0

if simulate model "$model"; then
  echo "model: pass"
else
  echo "model: FAIL"
  cat "$work/model.log"
  failures=$((failures + 1))
fi

# Writes that OR into the stored word, reads that return the new word, and
# a read port that holds its word through an idle cycle
mutate or_write 's/memory\[addr_in\] <= wd_in;/memory[addr_in] <= wd_in | memory[addr_in];/' || failures=$((failures + 1))
mutate write_through 's/rd_out <= memory\[addr_in\];/rd_out <= we_in ? wd_in : memory[addr_in];/' || failures=$((failures + 1))
mutate idle_hold 's/rd_out <= idle_word;/rd_out <= rd_out;/' || failures=$((failures + 1))

for name in or_write write_through idle_hold; do
  [ -f "$work/$name.sv" ] || continue
  simulate "$name" "$work/$name.sv"
  status=$?
  if [ $status -eq 1 ]; then
    echo "$name: rejected as expected"
  else
    echo "$name: NOT rejected"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "sram model check failed"
  exit 1
fi
echo "sram model check passed"

#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
cases=build/cases/region_cases
region_bench=tb/unwrap_region_tb.sv
release_commit=18914a4
[ -f "$cases/ten_regions/out.txt" ] || { echo "no $cases/ten_regions/out.txt, run make cases first"; exit 1; }

# RUNS
# The runs of the locked bench in design.json that read the region cases
locked_runs=$(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    if "/region_cases/" in entry:
        print(entry)')
[ -n "$locked_runs" ] || { echo "design.json has no run of the locked bench on $cases"; exit 1; }
region_runs="+test=status_hold +case=$cases/ten_regions
+test=mid_reset +case=$cases/ten_regions
+test=status_reset +case=$cases/ten_regions"
# Resets through the whole solve of one region, which no run of the locked bench makes
sweep_run="+test=solve_sweep +case=$cases/ten_regions"

# Runs a bench with tb/run.sh and keeps its report in WORK/report.txt
# $1 work folder, $2 top, $3 bench file, $4 RTL files (empty for those of design.json), $5 runs
run_bench() {
  local work=$1 top=$2 file=$3 rtl=$4 runs=$5
  mkdir -p "$work"
  RTL_FILES="$rtl" TB_WORK="$work" TB_TOP="$top" TB_FILES="$file" TB_RUNS="$runs" \
    bash tb/run.sh > "$work/report.txt" 2>&1
  local status=$?
  cat "$work/report.txt"
  return $status
}

# Run names as tb/run.sh gives them
run_name() {
  echo "$1" | sed -e 's/^+//' -e 's/ +/,/g' -e 's#=[^,]*/#=#g'
}

failures=0

# Holds one run of a report to its verdict, and to an ERROR line that holds `message`
# $1 work folder, $2 plusargs, $3 pass or FAIL, $4 message
expect() {
  local work=$1 name verdict
  name=$(run_name "$2")
  verdict=$(awk -v name="$name" '$1 == name { print $2 }' "$work/report.txt")
  if [ "$verdict" != "$3" ]; then
    echo "EXPECTED $3: $name in $work (got ${verdict:-no verdict})"
    failures=$((failures + 1))
  elif [ -n "${4:-}" ] && ! grep -q "^ERROR.*$4" "$work/logs/$name.log"; then
    echo "EXPECTED '$4': $name in $work"
    failures=$((failures + 1))
  fi
}

digest() {
  grep -h '^port digest' "$1" | awk '{ print $3 }'
}

case "${1:-}" in

  # THE DESIGN
  # Every run must pass.
  run)
    run_bench build/tb_region unwrap_region_tb "$region_bench" "" "$region_runs"$'\n'"$sweep_run" ||
      failures=$((failures + 1))
    ;;

  # RELEASE 1.1
  # Each run of the region number must fail on release 1.1's RTL, which leaves bits 63:61 of status words 0.
  # With those bits ignored, each run of the region bench must pass there, with the same port digest as on
  # the design.
  release)
    release_dir=build/release_1_1
    rm -rf "$release_dir"
    mkdir -p "$release_dir/rtl"
    for file in $(git ls-tree --name-only "$release_commit" rtl/); do
      git show "$release_commit:$file" > "$release_dir/$file" || { echo "cannot take $file from $release_commit"; exit 1; }
    done
    if cmp -s rtl/unwrap.sv "$release_dir/rtl/unwrap.sv"; then
      echo "rtl/unwrap.sv equals release 1.1's, so these runs would show nothing"
      exit 1
    fi
    rtl=$(git show "$release_commit:design.json" | python3 -c '
import json, sys
print(" ".join(sys.argv[1] + "/" + path for path in json.load(sys.stdin)["files"]))' "$release_dir") || exit 1
    run_bench build/tb_release unwrap_tb tb/unwrap_tb.sv "$rtl" "$locked_runs"
    while IFS= read -r plusargs; do
      expect build/tb_release "$plusargs" FAIL "status"
    done <<< "$locked_runs"
    run_bench build/tb_release_region unwrap_region_tb "$region_bench" "$rtl" \
      "$region_runs"$'\n'"$(sed 's/$/ +ignore_region/' <<< "$region_runs")"
    while IFS= read -r plusargs; do
      expect build/tb_release_region "$plusargs" FAIL "expected last 1"
      expect build/tb_release_region "$plusargs +ignore_region" pass
      name=$(run_name "$plusargs")
      design_digest=$(digest "build/tb_region/logs/$name.log")
      release_digest=$(digest "build/tb_release_region/logs/$name,ignore_region.log")
      if [ -z "$design_digest" ] || [ "$design_digest" != "$release_digest" ]; then
        echo "EXPECTED equal port digests: $name gives ${design_digest:-none} on the design, ${release_digest:-none} on release 1.1"
        failures=$((failures + 1))
      fi
    done <<< "$region_runs"
    ;;

  # FAULTS
  # Each fault of the RTL and each faulty case must be caught by the check named beside it.
  faults)
    work=build/tb_region_faults
    rm -rf "$work"
    mkdir -p "$work"

    # Copies the RTL with one edit, which must take, and prints the copy's RTL files
    # $1 fault, $2 file in rtl/, $3 sed script
    fault_rtl() {
      mkdir -p "$work/$1"
      cp -r rtl "$work/$1/"
      sed -i -e "$3" "$work/$1/rtl/$2"
      if cmp -s "rtl/$2" "$work/$1/rtl/$2"; then
        echo "$1: edit did not apply, the text of $2 has changed" >&2
        return 1
      fi
      python3 -c '
import json, sys
print(" ".join(sys.argv[1] + "/" + path for path in json.load(open("design.json"))["files"]))' "$work/$1"
    }

    # count not cleared by a reset
    if rtl=$(fault_rtl no_reset unwrap.sv "s/region_number <= '0;/region_number <= region_number;/"); then
      run_bench "$work/no_reset-locked" unwrap_tb tb/unwrap_tb.sv "$rtl" "$locked_runs"
      run_bench "$work/no_reset-region" unwrap_region_tb "$region_bench" "$rtl" "$region_runs"
      expect "$work/no_reset-locked" "$(head -1 <<< "$locked_runs")" FAIL "status"
      expect "$work/no_reset-region" "$(sed -n 1p <<< "$region_runs")" pass
      expect "$work/no_reset-region" "$(sed -n 2p <<< "$region_runs")" FAIL "expected last 1"
      expect "$work/no_reset-region" "$(sed -n 3p <<< "$region_runs")" FAIL "expected last 1"
    else
      failures=$((failures + 1))
    fi

    # count held at 7 instead of wrapping
    if rtl=$(fault_rtl saturate unwrap.sv \
      "s/region_number <= region_number + 3'd1;/region_number <= region_number + 3'(region_number != 3'd7);/"); then
      run_bench "$work/saturate-locked" unwrap_tb tb/unwrap_tb.sv "$rtl" "$locked_runs"
      run_bench "$work/saturate-region" unwrap_region_tb "$region_bench" "$rtl" "$region_runs"
      expect "$work/saturate-locked" "$(head -1 <<< "$locked_runs")" FAIL "status"
      while IFS= read -r plusargs; do
        expect "$work/saturate-region" "$plusargs" FAIL "expected last 1"
      done <<< "$region_runs"
    else
      failures=$((failures + 1))
    fi

    # count of the cycles in which a status beat is offered, not of its transfers
    if rtl=$(fault_rtl offers unwrap.sv \
      "s/end else if (status_sent) begin/end else if (out_valid \&\& out_last) begin/"); then
      run_bench "$work/offers-locked" unwrap_tb tb/unwrap_tb.sv "$rtl" "$locked_runs"
      run_bench "$work/offers-region" unwrap_region_tb "$region_bench" "$rtl" "$(sed -n 1p <<< "$region_runs")"
      expect "$work/offers-locked" "$(head -1 <<< "$locked_runs")" FAIL "stalled output beat changed"
      expect "$work/offers-region" "$(sed -n 1p <<< "$region_runs")" FAIL "stalled output beat changed"
    else
      failures=$((failures + 1))
    fi

    # field on pixel beats too
    if rtl=$(fault_rtl pixel_beats unwrap.sv "s/({3{out_valid && out_last}} & region_number)/region_number/"); then
      run_bench "$work/pixel_beats-region" unwrap_region_tb "$region_bench" "$rtl" "$(sed -n 1p <<< "$region_runs")"
      expect "$work/pixel_beats-region" "$(sed -n 1p <<< "$region_runs")" FAIL "expected last 0"
    else
      failures=$((failures + 1))
    fi

    # out_valid still high after the first edge in reset
    if rtl=$(fault_rtl valid_in_reset unwrap_egress.sv \
      "s/assign out_valid = out_valid_reg & rst_port_n;/assign out_valid = out_valid_reg;/"); then
      run_bench "$work/valid_in_reset-region" unwrap_region_tb "$region_bench" "$rtl" "$(sed -n 3p <<< "$region_runs")"
      expect "$work/valid_in_reset-region" "$(sed -n 3p <<< "$region_runs")" FAIL "during reset"
    else
      failures=$((failures + 1))
    fi

    # in_ready one cycle late after each status beat: the beats stay right, the port digest moves
    late="  logic        status_sent_late;\n\n  always_ff @(posedge clk_core) begin\n    status_sent_late <= status_sent;\n  end"
    if rtl=$(fault_rtl late_ready unwrap.sv \
      "0,/(status_sent)\$/s//(status_sent_late)/; s/^  logic \[2:0\]  region_number;\$/&\n$late/"); then
      run_bench "$work/late_ready-region" unwrap_region_tb "$region_bench" "$rtl" "$(sed -n 1p <<< "$region_runs")"
      expect "$work/late_ready-region" "$(sed -n 1p <<< "$region_runs")" pass
      name=$(run_name "$(sed -n 1p <<< "$region_runs")")
      late=$(digest "$work/late_ready-region/logs/$name.log")
      if [ "$late" = "$(digest "build/tb_region/logs/$name.log")" ]; then
        echo "EXPECTED a port digest other than the design's: late_ready"
        failures=$((failures + 1))
      fi
    else
      failures=$((failures + 1))
    fi

    # field shown while out_last is high without a beat offered, as when a reset drops a stalled status beat: the
    # beats stay right, the port digest moves
    if rtl=$(fault_rtl last_only unwrap.sv "s/({3{out_valid \&\& out_last}} \& region_number)/({3{out_last}} \& region_number)/"); then
      run_bench "$work/last_only-region" unwrap_region_tb "$region_bench" "$rtl" "$(sed -n 3p <<< "$region_runs")"
      expect "$work/last_only-region" "$(sed -n 3p <<< "$region_runs")" pass
      name=$(run_name "$(sed -n 3p <<< "$region_runs")")
      last_only=$(digest "$work/last_only-region/logs/$name.log")
      if [ "$last_only" = "$(digest "build/tb_region/logs/$name.log")" ]; then
        echo "EXPECTED a port digest other than the design's: last_only"
        failures=$((failures + 1))
      fi
    else
      failures=$((failures + 1))
    fi

    # half of the p word to write not cleared by a reset, so that a reset in pass E after an odd number of beats
    # leaves the next region's p words with their halves exchanged
    if rtl=$(fault_rtl p_half unwrap_xbar.sv "s/^      asm_p_half <= 1'b0;\$/      ;/"); then
      run_bench "$work/p_half-region" unwrap_region_tb "$region_bench" "$rtl" "$region_runs"$'\n'"$sweep_run"
      while IFS= read -r plusargs; do
        expect "$work/p_half-region" "$plusargs" pass
      done <<< "$region_runs"
      expect "$work/p_half-region" "$sweep_run" FAIL "output beat"
    else
      failures=$((failures + 1))
    fi

    # The solve sweep with a stride of 1,023 edges in a copy of the bench: too few reset points
    mkdir -p "$work/sparse_sweep"
    sed -e 's/SWEEP_STRIDE  = 127;/SWEEP_STRIDE  = 1023;/' "$region_bench" > "$work/sparse_sweep/unwrap_region_tb.sv"
    if cmp -s "$region_bench" "$work/sparse_sweep/unwrap_region_tb.sv"; then
      echo "sparse_sweep: edit did not apply, the text of $region_bench has changed"
      failures=$((failures + 1))
    else
      run_bench "$work/sparse_sweep" unwrap_region_tb "$work/sparse_sweep/unwrap_region_tb.sv" "" "$sweep_run"
      expect "$work/sparse_sweep" "$sweep_run" FAIL "fewer than 32"
    fi

    # Faulty cases, read by the region bench on the design
    bad=$work/cases
    mkdir -p "$bad/no_end" "$bad/last_missing" "$bad/extra_beats" "$bad/bad_digit" "$bad/short_region"
    ten=$cases/ten_regions
    head -n -1 "$ten/in.txt" > "$bad/no_end/in.txt"
    cp "$ten/out.txt" "$bad/no_end/"
    cp "$ten/in.txt" "$bad/last_missing/"
    head -n -1025 "$ten/out.txt" > "$bad/last_missing/out.txt"
    cp "$ten/in.txt" "$bad/extra_beats/"
    head -n -2050 "$ten/out.txt" > "$bad/extra_beats/out.txt"
    cp "$ten/in.txt" "$bad/bad_digit/"
    sed '5s/^0 ................/0 00000000000000zz/' "$ten/out.txt" > "$bad/bad_digit/out.txt"
    cp "$ten/in.txt" "$bad/short_region/"
    sed '5d' "$ten/out.txt" > "$bad/short_region/out.txt"
    runs="+test=mid_reset +case=$cases/region_count/zero_weights
+test=status_reset +case=$cases/region_count/zero_weights
+test=status_hold +case=$bad/no_end
+test=status_hold +case=$bad/last_missing
+test=status_hold +case=$bad/extra_beats
+test=status_hold +case=$bad/bad_digit
+test=status_hold +case=$bad/short_region
+test=solve_sweep +case=build/cases/cases/reset_a"
    run_bench "$work/bad_cases" unwrap_region_tb "$region_bench" "" "$runs"
    expect "$work/bad_cases" "$(sed -n 1p <<< "$runs")" FAIL "no reset in ingress of region 3"
    expect "$work/bad_cases" "$(sed -n 2p <<< "$runs")" FAIL "no reset on the status beat of region 2"
    expect "$work/bad_cases" "$(sed -n 3p <<< "$runs")" FAIL "watchdog"
    expect "$work/bad_cases" "$(sed -n 4p <<< "$runs")" FAIL "in_ready low after the case"
    expect "$work/bad_cases" "$(sed -n 5p <<< "$runs")" FAIL "offered with none expected"
    expect "$work/bad_cases" "$(sed -n 6p <<< "$runs")" FAIL "not hexadecimal"
    expect "$work/bad_cases" "$(sed -n 7p <<< "$runs")" FAIL "follows 1023 pixel beats"
    expect "$work/bad_cases" "$(sed -n 8p <<< "$runs")" FAIL "no reset in the solve of region 1"
    ;;

  *)
    echo "usage: tb/region_bench.sh run|release|faults"
    exit 2
    ;;
esac

if [ $failures -ne 0 ]; then
  echo "region $1: $failures checks failed"
  exit 1
fi
echo "region $1: every check passed"

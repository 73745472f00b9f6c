#!/bin/bash
# Sustained workload at result-queue depths 4, 8 and 12
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
minimum=3.5
status=0
declare -a builds

files=(rtl/sf_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/sf_pkg.sv ] || files+=("$file")
done
files+=(tb/models/*.sv tests/models/*.sv model/sf_ref_model.sv tb/*.sv)

# The three builds run side by side.
for depth in 4 8 12; do
  dir=build/tb/depths/depth$depth
  mkdir -p "$dir"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
    +define+SF_RESULT_DEPTH=$depth --top-module sf_tb -Mdir "$dir/obj" "${files[@]}" \
    > "$dir/build.log" 2>&1 &
  builds[$depth]=$!
done

for depth in 4 8 12; do
  dir=build/tb/depths/depth$depth
  if ! wait "${builds[$depth]}"; then
    echo "RESULT_DEPTH $depth: build failed, see $dir/build.log"
    status=1
    continue
  fi

  "$dir/obj/Vsf_tb" +test=workload +period_ns=1.111 > "$dir/run.log" 2>&1
  rate=$(awk '/^FIGURE requests_per_cycle / {print $3}' "$dir/run.log")
  if [ -z "$rate" ] || ! grep -q '^BENCH PASS$' "$dir/run.log" || grep -q 'BENCH FAIL' "$dir/run.log"; then
    echo "RESULT_DEPTH $depth: the workload run failed, see $dir/run.log"
    status=1
    continue
  fi

  echo "RESULT_DEPTH $depth: $rate requests per cycle"
  if awk -v rate="$rate" -v minimum="$minimum" 'BEGIN { exit !(rate < minimum) }'; then
    echo "RESULT_DEPTH $depth: below $minimum requests per cycle"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS: every depth sustains $minimum requests per cycle"
else
  echo "FAIL"
fi
exit $status

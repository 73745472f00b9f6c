#!/bin/bash
# Sustained workload at result-queue depths 4, 8 and 12, on the RTL,
# testbench and models of the checkout, or of the patched copy given as the
# first argument (a folder with rtl/, tb/ and model/, relative to the checkout)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
minimum=3.5
# compile jobs of each of the three builds
build_jobs=${DEPTH_BUILD_JOBS:-4}
src=${1:-.}
builds_dir=build/tb/depths
[ "$src" = . ] || builds_dir=build/tb/depths_eco
for folder in rtl tb model; do
  [ -d "$src/$folder" ] || { echo "FAIL: $src/$folder is missing"; exit 1; }
done
status=0
declare -a builds

files=("$src/rtl/sf_pkg.sv")
for file in "$src"/rtl/*.sv; do
  [ "$file" = "$src/rtl/sf_pkg.sv" ] || files+=("$file")
done
files+=("$src"/tb/models/*.sv tests/models/*.sv "$src/model/sf_ref_model.sv" "$src"/tb/*.sv)

# The three builds run side by side. The C++ is compiled without
# optimization: the design's evaluation comes out as one 14 MB source file,
# which took 12 minutes to compile at the simulator's default optimization and
# under 2 at none, while the workload then runs in 17 s instead of 4 with the
# same figures.
for depth in 4 8 12; do
  dir=$builds_dir/depth$depth
  mkdir -p "$dir"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$build_jobs" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" \
    +define+SF_RESULT_DEPTH=$depth --top-module sf_tb -Mdir "$dir/obj" "${files[@]}" \
    > "$dir/build.log" 2>&1 &
  builds[$depth]=$!
done

# Each workload runs once its build is done, beside the others.
declare -a runs
for depth in 4 8 12; do
  dir=$builds_dir/depth$depth
  if ! wait "${builds[$depth]}"; then
    echo "RESULT_DEPTH $depth: build failed, see $dir/build.log"
    status=1
    continue
  fi
  "$dir/obj/Vsf_tb" +test=workload +period_ns=1.111 > "$dir/run.log" 2>&1 &
  runs[$depth]=$!
done

for depth in 4 8 12; do
  dir=$builds_dir/depth$depth
  [ -n "${runs[$depth]:-}" ] || continue
  wait "${runs[$depth]}"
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

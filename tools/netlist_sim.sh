#!/bin/bash
# Netlist simulation of one level in Poppy
set -uo pipefail

check=$1
level=$2
work=$3
netlist=$4
block=${5:-}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

case $check in
  scan_shift) bench=scan_shift_tb; verdict="SCAN SHIFT" ;;
  reset_x) bench=reset_x_tb; verdict="RESET X" ;;
  *) echo "netsim: unknown check $check"; exit 1 ;;
esac

# Netlists and stitch logs are copied first, because the layout of a level
# may be rebuilt while we simulate it.
case $work in
  build/?*) ;;
  *) echo "netsim: the work folder must lie under build/"; exit 1 ;;
esac
rm -rf "$work"
mkdir -p "$work/in"
take() {
  local module=$1
  local file=$2
  local log=build/$module${BUILD_SUFFIX:-}/logs/stitch.log
  for source in "$file" "$log"; do
    if [ ! -f "$source" ]; then
      echo "netsim: missing file $source"
      exit 1
    fi
  done
  cp -p "$file" "$work/in/$module.v"
  cp -p "$log" "$work/in/$module.stitch.log"

  # For the scan check the stitched netlist must be the one the log wrote,
  # and a later netlist must be newer than the log.
  [ "$check" = scan_shift ] || return 0
  local written
  written=$(sed -n "s#^wrote $file sha256=\([0-9a-f]*\).*#\1#p" "$log")
  if [ -n "$written" ]; then
    if [ "$written" != "$(sha256sum < "$work/in/$module.v" | cut -d' ' -f1)" ]; then
      echo "netsim: $file is not the netlist that $log lists"
      exit 1
    fi
  elif [ "$work/in/$module.v" -ot "$work/in/$module.stitch.log" ]; then
    echo "netsim: $file is older than $log"
    exit 1
  fi
}
take "$level" "$netlist"
options=(--stitch-log "$level=$work/in/$level.stitch.log")
if [ -n "$block" ]; then
  take sf_slice "$block"
  options+=(--block "$work/in/sf_slice.v" --stitch-log "sf_slice=$work/in/sf_slice.stitch.log")
fi

python3 tests/netsim_prepare.py --level "$level" --netlist "$work/in/$level.v" "${options[@]}" \
  --kit "$kit" --models tb/models --out "$work" || exit 1

{
  cat "$work/kit_files.txt"
  echo "$work/cells.v"
  ls tb/models/*.sv
  echo "$work/in/$level.v"
  [ -n "$block" ] && echo "$work/in/sf_slice.v"
  echo "tests/$bench.sv"
} > "$work/files.f"

# The kit's cells keep their path delays, which are all zero, and only their
# timing checks are off. With -nospecify the top's run slowed to seconds a
# cycle after some hundred cycles of shift and grew past 16 GB.
start=$(date +%s)
# NETSIM_PLUSARGS passes plusargs to the bench, such as +rst_n_first.
timeout --foreground 600 poppy sim -f "$work/files.f" +incdir+"$work" --top "$bench" --seed 1 \
  --timescale 1ns/1ps -notimingchecks --threads 4 --build-threads 4 ${NETSIM_PLUSARGS:-} > "$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(chain |checked |reset order|ready |unknown |RESET X |SCAN SHIFT )' "$work/sim.log"
if [ $status -ne 0 ] || ! grep -q "^$verdict PASS" "$work/sim.log" || grep -q "^$verdict FAIL" "$work/sim.log"; then
  grep -q "^$verdict " "$work/sim.log" || tail -20 "$work/sim.log"
  echo "$level: $check FAILED (exit $status, $seconds s), see $work/sim.log"
  exit 1
fi
echo "$level: $check passed in $seconds s"

#!/bin/bash
# The ECO's patched testbench and reference model run on the base RTL, which
# must fail them: the directed run at the pseudo-LRU cases of LOOKUP, REMOVE,
# REMOVE_LAST and a reserved opcode, and the register run at the ID of the
# release. The argument is the patched copy (a folder with tb/ and model/).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
src=${1:?the patched copy}
dir=build/tb/eco_bench_bad
mkdir -p "$dir"
for file in "$src/tb/sf_tb.sv" "$src/model/sf_ref_model.sv"; do
  [ -f "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done
if cmp -s "$src/tb/sf_tb.sv" tb/sf_tb.sv; then
  echo "FAIL: $src/tb/sf_tb.sv is the base testbench, not the patched one"
  exit 1
fi

files=(rtl/sf_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/sf_pkg.sv ] || files+=("$file")
done
files+=(tb/models/*.sv tests/models/*.sv "$src/model/sf_ref_model.sv" "$src/tb/sf_tb.sv")
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
  --top-module sf_tb -Mdir "$dir/obj" "${files[@]}" > "$dir/build.log" 2>&1 \
  || { echo "FAIL: the base RTL with the patched testbench did not build, see $dir/build.log"; exit 1; }

status=0
# Each run, and a line that its failure must print
for run in "directed|model case pseudo-LRU" "regs|ID of release 2.1"; do
  test=${run%%|*}
  expected=${run#*|}
  "$dir/obj/Vsf_tb" +test=$test +period_ns=1.111 > "$dir/$test.log" 2>&1
  if grep -q '^BENCH PASS$' "$dir/$test.log"; then
    echo "FAIL: +test=$test passed on the base RTL"
    status=1
  elif ! grep -q '^BENCH FAIL' "$dir/$test.log"; then
    echo "FAIL: +test=$test ended without a verdict, see $dir/$test.log"
    status=1
  elif ! grep '^ERROR' "$dir/$test.log" | grep -q "$expected"; then
    echo "FAIL: +test=$test failed on the base RTL, but not at '$expected', see $dir/$test.log"
    status=1
  else
    echo "+test=$test fails on the base RTL as it must: $(grep '^BENCH FAIL' "$dir/$test.log")"
    grep '^ERROR' "$dir/$test.log" | grep "$expected" | head -4 | sed 's/^/  /'
  fi
done
[ $status -eq 0 ] && echo "PASS: the patched testbench fails the base RTL" || echo "FAIL"
exit $status

#!/bin/bash
# DRC draws on one ECO layout, counted with the default draw of its whole
# sign-off run: the first seeds, then further seeds until every window that
# the ECO changed (flow/eco_windows.py) has been drawn, or the last seed.
# Draws run side by side, PARALLEL at a time, each with JOBS threads. A
# seed's draw that passed is kept with a key of what it read (the
# configuration, the ECO's DEF and every GDS that the configuration names),
# and is taken again while they are unchanged.
#
#   flow/eco_drc.sh LEVEL CONFIG BASE_DEF ECO_DEF DEFAULT_RUN OUT LAYERS "SEEDS" LAST_SEED PARALLEL JOBS
set -u
if [ $# -ne 11 ]; then
  echo "eco drc: 11 arguments wanted, $# given"
  exit 1
fi
level=$1 config=$2 base_def=$3 eco_def=$4 default_run=$5 out=$6 layers=$7 seeds=$8 last_seed=$9
parallel=${10} jobs=${11}
for file in "$config" "$base_def" "$eco_def" "$default_run/report.json" "$layers"; do
  [ -f "$file" ] || { echo "eco drc: $file is missing"; exit 1; }
done
mkdir -p "$out"
die=$(awk '/^DIEAREA/ { print $7 / 1000, $8 / 1000; exit }' "$eco_def")
width=${die% *}
height=${die#* }
[ -n "$width" ] && [ -n "$height" ] || { echo "eco drc: no DIEAREA in $eco_def"; exit 1; }
python3 flow/eco_windows.py --base "$base_def" --eco "$eco_def" --width "$width" --height "$height" \
  --out "$out/wanted.csv" || exit 1

status=0
runs=("$default_run")

# What a draw reads: the configuration and the ECO layout. A draw that
# passed on the same content is taken again, not redrawn.
mapfile -t gds < <(sed -n 's/^gds *= *"\(.*\)"/\1/p' "$config")
[ ${#gds[@]} -gt 0 ] || { echo "eco drc: $config names no GDS"; exit 1; }
for file in "${gds[@]}"; do
  [ -f "$file" ] || { echo "eco drc: $file, a GDS of $config, is missing"; exit 1; }
done
key() {
  { echo "seed $1"; sha256sum "$config" "$eco_def" "${gds[@]}" | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1
}

# One batch of seeds, side by side; each draw's verdict line is printed in
# seed order.
draw() {
  local pids=() seed
  for seed in "$@"; do
    if [ -f "$out/seed$seed.key" ] && [ "$(cat "$out/seed$seed.key")" = "$(key "$seed")" ] \
        && grep -q '^PASS  drc ' "$out/seed$seed.log"; then
      pids+=("")
      continue
    fi
    rm -rf "$out/seed$seed" "$out/seed$seed.key"
    signoff run "$config" --only drc --seed "$seed" -j "$jobs" --out "$out/seed$seed" \
      > "$out/seed$seed.log" 2>&1 &
    pids+=("$!")
  done
  local index=0
  for seed in "$@"; do
    if [ -z "${pids[$index]}" ]; then
      echo "$level seed $seed: drawn before on the same configuration and layout"
    elif wait "${pids[$index]}"; then
      key "$seed" > "$out/seed$seed.key"
    else
      echo "$level: the draw of seed $seed failed"
      status=1
    fi
    index=$((index + 1))
    grep -h '^[A-Z/]* *drc ' "$out/seed$seed.log" | sed "s/^/$level seed $seed: /"
    runs+=("$out/seed$seed")
  done
}

batch=()
for seed in $seeds; do
  batch+=("$seed")
  if [ ${#batch[@]} -eq "$parallel" ]; then
    draw "${batch[@]}"
    batch=()
  fi
done
[ ${#batch[@]} -eq 0 ] || draw "${batch[@]}"

seed=${seeds##* }
until python3 flow/drc_windows.py --width "$width" --height "$height" --layers "$layers" \
    --wanted "$out/wanted.csv" "${runs[@]}" > "$out/windows.txt" 2>&1; do
  grep -q '^wanted:' "$out/windows.txt" || { tail -3 "$out/windows.txt"; status=1; break; }
  if [ "$seed" -ge "$last_seed" ]; then
    echo "$level: a wanted window is never drawn by seed $last_seed"
    status=1
    break
  fi
  batch=()
  while [ ${#batch[@]} -lt "$parallel" ] && [ "$seed" -lt "$last_seed" ]; do
    seed=$((seed + 1))
    batch+=("$seed")
  done
  draw "${batch[@]}"
done
grep -E '^(covered|wanted|window)' "$out/windows.txt" | sed "s/^/$level: /"
exit $status

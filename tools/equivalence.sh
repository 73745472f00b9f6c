#!/bin/bash
# Equivalence of a layout netlist to the RTL
# Scan is held off and the scan outputs are left out of both designs.
set -euo pipefail
top=$1
netlist=$2
work=$3
shift 3

# eqcheck refuses paths through links and inputs in its own folder.
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

# Updated kit at the slow corner, in both flavors that layout uses, by the
# real path, as eqcheck takes no relative path and no path through a link
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
kit=$(realpath "$KIT")
libraries=$(ls $kit/lib/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{LVT,SLVT}_SS_nldm_2*.lib $lib/fakeram_256x64.lib $lib/fakeram_256x128.lib)
# The RTL leaves some values open (an index that can pass the end of a queue
# reads x), which the netlist may fill with any value, so golden_x is dont_care.
# Both levels register their reset before use, and the top synchronizes it
# first, so the reset is held for a few cycles.
clocks="'clk'"
resets="rst_n: 0"
boxes=()
extra=""
if [ "$top" = snoop_filter ]; then
  clocks="'clk', 'cfg_clk'"
  resets="rst_n: 0, cfg_rst_n: 0"
  boxes=(--blackbox sf_slice)
  extra="control_rule: off"
fi

gatesyn ref --top "$top" $(printf -- '--lib %s ' $libraries) "${boxes[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" "$@"

# Netlist without its scan outputs. The slices' scan outputs that drove them
# straight are left on a wire of their own.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
width = re.search(r'output \[(\d+):0\] scan_out;', text).group(1)
text = re.sub(r',\s*\n\s*scan_out\)', ')', text)
text = re.sub(r'\n\s*scan_out,', '', text)
text = re.sub(r'\n\s*output \[\d+:0\] scan_out;', '\n wire [%s:0] scan_out_left;' % width, text)
text = re.sub(r'\n\s*assign scan_out\[\d+\] = [^;]*;', '', text)
text = re.sub(r'(?<!\.)\bscan_out\[', 'scan_out_left[', text)
if re.search(r'(?<!\.)\bscan_out\b', text):
    sys.exit('scan_out is still in the netlist')
open(sys.argv[2], 'w').write(text)
PY

cp -r "$(dirname "$netlist")/synth/stages" "$work/in/stages"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " $libraries | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "constants: {scan_en: 0}"
  echo "reset: {$resets}"
  echo "reset_cycles: 4"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 1800"
  echo "threads: 4"
  echo "report_json: report.json"
  [ -n "$extra" ] && echo "$extra"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml

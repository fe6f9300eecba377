#!/usr/bin/env bash
# Proves a level's last layout netlist equal to its RTL with eqcheck.
set -euo pipefail

level=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
shift 3
mkdir -p "$1"
work=$(realpath "$1")
shift
macro_libs=()
for lib in "$@"; do
  macro_libs+=("$(realpath "$lib")")
done

root=$(pwd -P)
design=designs/$level.json
top=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
clocks=$(python3 -c 'import json,sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$design")
# SRAMs are Liberty cells, so only hardened levels are black boxes.
boxes=$(python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(m for m in d.get("macros", []) if not m.startswith("fakeram")))' "$design")

# slow-corner cell libraries of every threshold voltage, then the macros
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  for group in AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz; do
    libs+=("$lib_dir/asap7sc7p5t_$(printf "$group" "$vt")")
  done
done
libs+=("${macro_libs[@]}")

# eqcheck refuses inputs in its working folder and paths through links, so
# the inputs sit one folder below the real working folder.
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# reference without the scan outputs, which the RTL ties low
ref_args=(--top "$top" -o "$work/in/ref.v" --findings "$work/in/findings.txt" --remove-port scan_out)
for lib in "${libs[@]}"; do
  ref_args+=(--lib "$lib")
done
for box in $boxes; do
  ref_args+=(--blackbox "$box")
done
gatesyn ref "${ref_args[@]}" $files > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Synthesis stages name the black boxes without defining them, and eqcheck
# reads no stage that it cannot link, so each stage gets their port lists.
if [ -n "$boxes" ]; then
  for stage in "$work"/in/stages/*.v; do
    cat "$work/in/ref.v.boxes" >> "$stage"
  done
fi

# The netlist with its scan outputs turned into plain wires. The scan inputs
# of black boxes are tied low as in the RTL, because the chains through them
# are added by the layout and, with scan_en low, read by nothing inside.
python3 - "$netlist" "$work/in/net.v" $boxes <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
for box in sys.argv[3:]:
    def tie(match):
        nets = [net for net in re.split(r"[{},\s]+", match.group(1)) if net]
        return ".scan_in({%d{1'b0}})" % len(nets)
    parts = re.split(r"(^\s*%s\s+\S+\s*\()" % re.escape(box), text, flags=re.M)
    for index in range(2, len(parts), 2):
        end = parts[index].index(");")
        parts[index] = re.sub(r"\.scan_in\(((?:[^()]|\([^()]*\))*?)\)", tie, parts[index][:end], count=1) + parts[index][end:]
    text = "".join(parts)
header_end = text.index(");")
header = re.sub(r"\n\s*scan_out,", "", text[:header_end])
header = re.sub(r",\n\s*scan_out$", "", header)
text = header + text[header_end:]
text, count = re.subn(r"^(\s*)output (\[\d+:\d+\] )?scan_out;", r"\1wire \2scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no scan_out output in the netlist")
open(sys.argv[2], "w").write(text)
PYTHON

# job
quoted_libs=$(printf "'%s', " "${libs[@]}")
quoted_clocks=$(printf "'%s', " $clocks)
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${quoted_libs%, }]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [${quoted_clocks%, }]"
  # Glitches and crossings between the clocks are left to sign-off's crossing check.
  if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 1200"
  echo "threads: 8"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# only exit 0 is a proof
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 "Verdict" run.log || tail -5 run.log
exit $status

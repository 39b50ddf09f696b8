#!/bin/bash
# Proves a layout netlist equal to the RTL in functional mode: scan_out is taken off both designs and scan_en is held low.
# The search's wall budget is EQUIVALENCE_BUDGET_S seconds, 1200 unless the caller sets it.
set -eu
netlist=$(realpath "$1")
work=$(realpath -m "$2")
top=quesnel_afc
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

libs=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    for lib in "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
      case "$lib" in
        *.gz) gunzip -c "$lib" > "in/$(basename "$lib" .gz)"; libs+=("in/$(basename "$lib" .gz)") ;;
        *) cp "$lib" in/; libs+=("in/$(basename "$lib")") ;;
      esac
    done
  done
done

for macro in fakeram_256x64 fakeram7_128x64; do
  cp "$PLATFORM_DIR/lib/NLDM/$macro.lib" in/
  libs+=("in/$macro.lib")
done

sources=()
for file in $RTL_FILES; do
  sources+=("$OLDPWD/$file")
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
gatesyn ref --top $top "${lib_flags[@]}" --remove-port scan_out -G PREFIX_OFFSETS=$PREFIX_OFFSETS \
  --findings in/findings.txt -o in/ref.v "${sources[@]}" > ref.log 2>&1

python3 - "$netlist" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r',\s*scan_out\s*\)', ')', text, count=1)
text = re.sub(r'\bscan_out\s*,\s*', '', text, count=1)
text = re.sub(r'^\s*output\s+\[7:0\]\s+scan_out;\n', '', text, flags=re.M)
text = re.sub(r'^\s*assign\s+scan_out\[\d+\]\s*=.*\n', '', text, flags=re.M)
open(sys.argv[2], 'w').write(text)
PY

cp -r "$OLDPWD/$SYNTH_DIR/stages" in/stages
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk_core', 'clk_adc', 'clk_reg', 'scan_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "reset: {rst_core_n: 0, rst_adc_n: 0, rst_reg_n: 0}"
  echo "reset_cycles: 8"
  echo "threads: 4"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: ${EQUIVALENCE_BUDGET_S:-1200}"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml

eqcheck --config job.yaml
